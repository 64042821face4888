source flow/read_views.tcl
source $::env(LAYOUT_SETTINGS)
read_db $::env(LAYOUT_DIR)/2_pdn.odb
source flow/read_constraints.tcl
source $::env(LAYOUT_RC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHANNELS
# Channels between partitions are kept for the repeaters of later stages.
# Their soft blockages are made hard for this stage alone, because global
# placement and the legalizer would otherwise put logic and tie cells there.
set block [ord::get_db_block]
set hardened {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hardened [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
source flow/scan_stitch.tcl

# SCAN ENABLE TREE
# scan_en is constant in the functional constraints, so timed placement buffers
# it for the fanout limit alone, in an uneven tree of up to 16 stages. It is
# built again as a balanced tree at the library's fanout limit of 8.
source flow/fanout_tree.tcl
build_fanout_tree scan_en 8 sg13g2_buf_1 sg13g2_buf_2

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# SETUP AT THE SLOW CORNER
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report $::env(LAYOUT_DIR)/3_place.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

foreach blockage $hardened {
  odb::dbBlockage_destroy $blockage
}
source flow/check_supply.tcl
write_db $::env(LAYOUT_DIR)/3_place.odb
write_def $::env(LAYOUT_DIR)/3_place.def
write_verilog $::env(LAYOUT_DIR)/3_place.v
