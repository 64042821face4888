source flow/read_views.tcl
read_db $::env(LAYOUT_DIR)/final.odb
set design $::env(LAYOUT_DESIGN)
set spef $::env(HANDOFF_SPEF)

# EXTRACTION
source flow/extract.tcl
extract_corner $corner $spef
read_spef $spef

# TIMING MODEL
# One corner a session, so that no other corner's delays reach this one, and
# constraints without driving cells, whose delay would enter every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)

# DRIVER DELAY AT EACH INPUT
# A model pin carries its routed wire as one lumped capacitance, so the
# constraints' driving cell is slower into it than into the resistive wire,
# and an early (hold) arrival at the pin comes out late. The driving cell's
# delay on the routed net is written here, without derates, for each input
# and edge. flow/handoff_model_finish.py turns it into the smallest capacitance
# of the pin, which early timing of the model then uses.
source $::env(HANDOFF_DRIVE_SDC)
set_propagated_clock [all_clocks]
# The driving cell's arc takes the net derate here.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] $clock
  }
}

set channel [open $::env(HANDOFF_DRIVE) w]
puts $channel "port\tedge\tdelay"
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach {edge mark} {rise ^ fall v} {
    # Every register takes the rising clock edge, so a clock's falling edge has no early path.
    if {[dict exists $clock_ports $name] && $edge eq "fall"} {
      puts $channel "$name\t$edge\t-"
      continue
    }
    set from [expr {[dict exists $clock_ports $name] ? [list -from [get_clocks [dict get $clock_ports $name]]]
                    : [list -${edge}_from $port]}]
    with_output_to_variable text [list report_checks {*}$from -path_delay min -format full_clock_expanded \
      -fields {cap slew} -digits 6]
    set delay -
    foreach line [split $text "\n"] {
      if {[regexp {^\s*[\d.]+\s+[\d.]+\s+([-\d.]+)\s+[-\d.]+ (\S) (\S+) \(in\)$} $line -> value symbol pin]
          && $pin eq $name && $symbol eq $mark} {
        set delay $value
        break
      }
    }
    if {$delay eq "-" && [string match "*Startpoint*" $text]} {
      error "model: no driving cell delay of $name ($edge) in its early path:\n$text"
    }
    puts $channel "$name\t$edge\t$delay"
  }
}
close $channel
