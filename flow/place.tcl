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

# PORT REGISTERS
# Timed placement pulls a port's register toward the logic behind it, up to
# 2.2 mm from its pin in the top. The long wire then lies between the pin and
# the register, inside the port's budget and the timing view. Each register
# whose D pin a signal port drives, or whose Q drives one, is put beside its
# pin and held there through global placement. The legalizer then spreads
# each group into the free sites next to it.
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {[$inst findITerm CLK] == "NULL" || [$inst isFixed]} {
      continue
    }
    if {!(($pin_name == "D" && [$bterm getIoType] == "INPUT") || ($pin_name == "Q" && [$bterm getIoType] == "OUTPUT"))} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
    set edge_distances [list [expr {$pin_x - [$die xMin]}] [expr {[$die xMax] - $pin_x}] \
      [expr {$pin_y - [$die yMin]}] [expr {[$die yMax] - $pin_y}]]
    switch [lsearch $edge_distances [tcl::mathfunc::min {*}$edge_distances]] {
      0 { set x [$core xMin] }
      1 { set x [expr {[$core xMax] - [$master getWidth]}] }
      2 { set y [$core yMin] }
      3 { set y [expr {[$core yMax] - $row_height}] }
    }
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend port_registers $inst
  }
}
puts "port registers: [llength $port_registers] held beside their pins"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

# SPARE GROUPS
# The groups are inserted LOCKED after global placement, on the sites that the
# spare stage found on the empty rows, and the legalizer moves design cells
# off them. Global placement thus spreads the design alone. The groups must
# precede the scan stitch and the scan_en tree, which take their registers in.
source flow/spare.tcl
detailed_placement
source flow/scan_stitch.tcl

# SCAN ENABLE TREE
# scan_en is constant in the functional constraints, so timed placement buffers
# it for the fanout limit alone, in an uneven tree of up to 16 stages. It is
# built again as a balanced tree at the library's fanout limit of 8.
source flow/fanout_tree.tcl
build_fanout_tree scan_en 8 sg13g2_buf_1 sg13g2_buf_2

# PORT BUFFERS AND DESIGN RULES
# Both modes hold scan_en constant, so the timer checks no slew on its tree.
# Where the settings ask for it, its case is lifted for design repair alone,
# after buffer_ports, which would otherwise add a port buffer.
estimate_parasitics -placement
buffer_ports
if {$scan_en_repair} {
  unset_case_analysis [get_ports scan_en]
}
repair_design
if {$scan_en_repair} {
  set_case_analysis 0 [get_ports scan_en]
}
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
