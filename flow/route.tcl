source flow/read_corners.tcl
source $::env(LAYOUT_SETTINGS)
source flow/report_stage.tcl
read_db $::env(LAYOUT_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)
set_dont_use $dont_use
source flow/shift_scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DIODES AT BLOCK INPUTS
# The router sees no gate behind a block's input pin, so a long wire into it
# would pass here and break the antenna rule in the block's own view.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $diode_blocks [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] != "SIGNAL" || ![$iterm isInputSignal] || $net == "NULL"} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "block_diode_$diodes"]
    set box [$iterm getBBox]
    $diode setLocation [$box xCenter] [$box yCenter]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
if {$diodes} {
  puts "route: $diodes diodes at block inputs"
  global_connect
  detailed_placement
  check_placement
}

# GLOBAL ROUTE
# Metal2 and Metal3 keep room for pin access, which the detailed router needs
# most under the dense logic band. The congestion report lists the gcell
# edges that stay over their adjusted capacity. A few tracks there fit in the
# reserve that the adjustment keeps, but more stop the stage ahead of
# detailed routing.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $::env(LAYOUT_DIR)/5_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
set edges 0
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  foreach {match tracks} [regexp -all -inline -line {congestion:(\d+)} [read $file]] {
    incr edges
    incr overflow $tracks
  }
  close $file
}
puts "route: global routing overflow $overflow tracks on $edges gcell edges"
if {$overflow > $route_overflow_limit} {
  error "route: global routing overflows by $overflow tracks, see $congestion"
}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
if {$scan_en_repair} {
  unset_case_analysis [get_ports scan_en]
}
repair_design
if {$scan_en_repair} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(LAYOUT_HOLD_OPTIONS)
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_stage $::env(LAYOUT_DIR)/5_route.rpt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# DETAILED ROUTE
set drc_report $::env(LAYOUT_DIR)/5_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/5_antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"
set file [open $::env(LAYOUT_DIR)/5_route.rpt a]
puts $file "router violations $violations"
puts $file "antenna violations $antennas"
close $file

source flow/check_supply.tcl
write_db $::env(LAYOUT_DIR)/5_route.odb
write_def $::env(LAYOUT_DIR)/5_route.def
