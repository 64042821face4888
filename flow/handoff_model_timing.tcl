# INPUTS
foreach name {CHECK_MODEL CHECK_CELL_LIB CHECK_WRAPPER CHECK_SDC CHECK_SUMMARY} {
  if {![file readable $::env($name)]} {
    error "model timing: $::env($name) is missing"
  }
}
set folder $::env(CHECK_OUT)

# MODEL IN A WRAPPER
# The kit's cells are read only for the driving cell of the constraints.
read_liberty $::env(CHECK_CELL_LIB)
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_WRAPPER)
link_design handoff_wrapper

# CONSTRAINTS
# The constraints find no register here, so every port delay counts from the
# clock port. Each is moved by the arrival at the register that the level's
# own timing counted it from: the late arrival where the port launches or the
# early one where it captures, as a setup check sees them, and the reverse
# for hold.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set channel [open $::env(CHECK_SUMMARY)]
set summary [read $channel]
close $channel
set references [regexp -all -inline -line {^reference (\S+) \S+ early (\S+) late (\S+)$} $summary]
if {![llength $references]} {
  error "model timing: $::env(CHECK_SUMMARY) gives no reference arrival"
}
foreach {line clock early late} $references {
  set arrival($clock,early) $early
  set arrival($clock,late) $late
}

write_sdc $folder/as_read.sdc
set channel [open $folder/as_read.sdc]
set lines [split [read $channel] "\n"]
close $channel
set budgeted {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay (\S+) (.*)-clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(.+)\}\]$} \
          $line -> direction delay before clock after port]} {
    continue
  }
  if {![info exists arrival($clock,early)]} {
    error "model timing: no reference arrival of $clock for $port"
  }
  set side [expr {[regexp -- {-min} $after] ? "min" : "max"}]
  # Without -add_delay: with it, the second delay given again to a port put
  # the first one back to its old value.
  set options [regexp -all -inline -- {-rise|-fall|-clock_fall|-min|-max} "$before $after"]
  if {$direction eq "input"} {
    set shift $arrival($clock,[expr {$side eq "max" ? "late" : "early"}])
  } else {
    set shift [expr {-$arrival($clock,[expr {$side eq "max" ? "early" : "late"}])}]
  }
  set_${direction}_delay [expr {$delay + $shift}] -clock [get_clocks $clock] {*}$options [get_ports $port]
  dict set budgeted $port 1
}
if {![dict size $budgeted]} {
  error "model timing: no port delay was found in the constraints as read"
}
write_sdc $folder/referred.sdc

# PORTS
set channel [open $folder/ports.tsv w]
puts $channel "port\tdirection\tsetup\thold\tbudget"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach path_delay {max min} {
    set paths [find_timing_paths $side $port -path_delay $path_delay -sort_by_slack]
    lappend slacks [expr {[llength $paths] ? [format %.6f [get_property [lindex $paths 0] slack]] : "-"}]
  }
  puts $channel [join [list $name $direction {*}$slacks [dict exists $budgeted $name]] \t]
}
close $channel
puts "model timing: the delays of [dict size $budgeted] ports referred to the clock port"
