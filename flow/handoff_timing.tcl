source flow/read_views.tcl
read_db $::env(LAYOUT_DIR)/final.odb
set design $::env(LAYOUT_DESIGN)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_REPORTS)
set worst_count 20

# PARASITICS AND CONSTRAINTS
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $folder/effective.sdc

# SUMMARY
set channel [open $folder/summary.rpt w]
puts $channel "$design $mode $corner"
puts $channel "parasitics [file tail $::env(HANDOFF_SPEF)], constraints $::env(HANDOFF_SDC)"
foreach {side name} {max setup min hold} {
  set worst [find_timing_paths -path_delay $side -sort_by_slack]
  if {![llength $worst]} {
    error "hand-off timing: no $name path is timed"
  }
  set wns [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -sort_by_slack -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $channel [format "%-5s wns %8.3f tns %10.3f failing %d" $name $wns $tns [llength $failing]]
}

# LIMITS
foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  with_output_to_variable text [list report_check_types $option -violators]
  set count [regexp -all -line {\(VIOLATED\)} $text]
  puts $channel [format "max %-11s violations %d" $kind $count]
}

# BUDGET REFERENCES
# Port delays count from the clock arrival at one register of each clock. Its
# early and late arrival let a model's user refer the budgets to the clock port.
set sdc [open $folder/effective.sdc]
set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc]]]
close $sdc
foreach reference $pins {
  regexp {\{([^\}]+)\}} $reference -> pin
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    error "hand-off timing: no rising arrival at $pin:\n$text"
  }
  puts $channel [format "reference %s %s early %.6f late %.6f" $clock $pin $early $late]
}
close $channel

# CLOCK ARRIVALS
# Rising arrival at every register clock pin. Another timing run that counts
# its budgets from another register can be put on the same footing with it.
set channel [open $folder/clock_pins.tsv w]
puts $channel "pin\tclock\tearly\tlate"
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    puts $channel "[get_full_name $pin]\t$clock\t$early\t$late"
  }
}
close $channel

# PORTS
# The worst setup and hold slack through each port, for the check of the
# timing model. The second pair leaves out the credit for clock path that the
# port's register shares with the budget's reference register. A register
# outside the level shares none of it, and a timing model cannot carry it.
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach path_delay {max min} {
      set paths [find_timing_paths $side $port -path_delay $path_delay -sort_by_slack]
      dict set slacks [get_full_name $port] $path_delay \
        [expr {[llength $paths] ? [format %.6f [get_property [lindex $paths 0] slack]] : "-"}]
    }
  }
  return $slacks
}

set shared [port_slacks]
sta::set_crpr_enabled 0
set apart [port_slacks]
sta::set_crpr_enabled 1
set channel [open $folder/ports.tsv w]
puts $channel "port\tdirection\tsetup\thold\tsetup_apart\thold_apart"
dict for {name slacks} $shared {
  set direction [get_property [get_ports $name] direction]
  puts $channel [join [list $name $direction [dict get $slacks max] [dict get $slacks min] \
    [dict get $apart $name max] [dict get $apart $name min]] \t]
}
close $channel

# PATHS, CLOCKS AND LIMITS
# Each of the worst paths is reported again on its own, in full, because the
# list of path ends prints only their slack.
foreach {side file} {max setup.rpt min hold.rpt} {
  set ends [find_timing_paths -path_delay $side -group_path_count $worst_count -sort_by_slack]
  set channel [open $folder/$file w]
  puts $channel "$design $mode $corner: the $worst_count worst paths by slack, path_delay $side"
  close $channel
  foreach path [lrange $ends 0 [expr {$worst_count - 1}]] {
    report_checks -path_delay $side -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -path_group [$path path_group_name] -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
      >> $folder/$file
  }
}
# Latency and skew count the clock tree inside a hardened block, as its
# timing model gives it, so that its registers stand beside the level's own.
report_clock_latency -include_internal_latency -digits 3 > $folder/clocks.rpt
report_clock_skew -setup -include_internal_latency -digits 3 >> $folder/clocks.rpt
report_clock_skew -hold -include_internal_latency -digits 3 >> $folder/clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.rpt
puts "hand-off timing: $design $mode $corner written"
