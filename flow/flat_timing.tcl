# INPUTS
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set stream_instances {u_stream0 u_stream1 u_stream2 u_stream3}

foreach name {FLAT_TOP_NETLIST FLAT_STREAM_NETLIST FLAT_TOP_SPEF FLAT_STREAM_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    error "flat timing: $::env($name) is missing"
  }
}
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    error "flat timing: $lib is missing"
  }
}

# DESIGN OF ONE CORNER
# Without LEF the design links from Liberty alone, and pbl_stream from its
# routed netlist, so the partition's own paths are timed cell by cell.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_STREAM_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pbl_top

foreach instance $stream_instances {
  if {[llength [get_cells $instance]] != 1 || [get_property [get_cells $instance] ref_name] ne "pbl_stream"} {
    error "flat timing: $instance is not linked to the netlist of pbl_stream"
  }
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $stream_instances {
  read_spef -path $instance $::env(FLAT_STREAM_SPEF)
}

# CONSTRAINTS
# The port budgets take their reference register from every register of the
# flat design, the partitions' included, so port paths are judged by the top's
# own sign-off and not here.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
# Drivers without parasitics are timed as ideal wires, so more than a few of
# them stop the check.
set unannotated_max $::env(FLAT_UNANNOTATED_MAX)
source flow/annotation.tcl
lassign [unannotated_drivers] unannotated open_spares partial

# SLACK
set channel [open $report w]
puts $channel "flat timing of pbl_top with pbl_stream in $mode mode at the $corner corner"
puts $channel "cells: [lindex $::env(FLAT_LIBS) 0]"
puts $channel "parasitics: $::env(FLAT_TOP_SPEF), $::env(FLAT_STREAM_SPEF) (-path [join $stream_instances {, }])"
puts $channel [format "annotation unannotated %d partial %d limit %d, open spare outputs %d" $unannotated $partial \
  $unannotated_max $open_spares]

set faults {}
if {$unannotated + $partial > $unannotated_max} {
  lappend faults "[expr {$unannotated + $partial}] drivers lack parasitics, more than $unannotated_max"
}
foreach {side name} {max setup min hold} {
  set worst [find_timing_paths -path_delay $side -sort_by_slack]
  if {![llength $worst]} {
    error "flat timing: no $name path is timed"
  }
  set wns [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -sort_by_slack -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $channel [format "%-5s %-5s %-5s wns %8.3f tns %10.3f failing %d" $mode $corner $name $wns $tns [llength $failing]]
  if {$wns < 0} {
    lappend faults [format "%s slack %.3f ns in %d paths" $name $wns [llength $failing]]
  }
}
close $channel

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_parasitic_annotation -report_unannotated >> $report

if {[llength $faults]} {
  error "flat timing: $mode $corner: [join $faults {; }]"
}
puts "flat timing: $mode $corner passes"
