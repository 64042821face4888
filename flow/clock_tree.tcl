source flow/read_views.tcl
source $::env(LAYOUT_SETTINGS)
read_db $::env(LAYOUT_DIR)/final.odb
read_spef $::env(LAYOUT_DIR)/final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set mode $::env(LAYOUT_MODE)
set slew_limit [dict get $clock_slew_limit $corner]
set block [ord::get_db_block]
set failures {}

# CLOCK NETWORK
# Every pin from the clock ports through buffers, inverters and gates to the
# clock pins of registers, SRAMs and partitions. Each sink records the gate
# that its clock passes, or none.
proc driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set tree_pins {}
set sinks {}
set pending {}
foreach port {clk_smp clk_ring} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    error "clock tree: no clock port $port"
  }
  lappend pending [list [$bterm getNet] $port ungated]
}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net clock source
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    lappend tree_pins [list $iterm $clock]
    if {[$master isBlock]} {
      lappend sinks [list $iterm $clock [expr {[$master getName] eq $::env(LAYOUT_BLOCK) ? "partition" : "macro"}]]
    } elseif {[$master getName] eq $clock_gate_master} {
      if {$pin ne $clock_gate_clock_pin} {
        error "clock tree: clock net [$net getName] reaches [$inst getName]/$pin"
      }
      set output [$inst findITerm GCLK]
      lappend tree_pins [list $output $clock]
      lappend pending [list [$output getNet] $clock gated]
    } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
      set output [driver_output $inst]
      lappend tree_pins [list $output $clock]
      lappend pending [list [$output getNet] $clock $source]
    } elseif {$pin eq $register_clock_pin} {
      lappend sinks [list $iterm $clock $source]
    } else {
      error "clock tree: clock net [$net getName] reaches [$inst getName]/$pin"
    }
  }
}

# SLEW AT EVERY TREE PIN
set slews {}
set worst_slew 0.0
set worst_pin ""
foreach item $tree_pins {
  lassign $item iterm clock
  set pin [get_pins [$iterm getName]]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock tree: no slew at [$iterm getName]"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [$iterm getName]
  }
  if {$slew > $slew_limit} {
    lappend failures "slew [format %.3f $slew] ns at [$iterm getName] over $slew_limit ns"
  }
}

# ARRIVAL AT THE SINKS
set edge [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
array set arrivals {}
foreach item $sinks {
  lassign $item iterm clock source
  set arrival [get_property [get_pins [$iterm getName]] $edge]
  if {![string is double -strict $arrival]} {
    error "clock tree: no clock arrival at [$iterm getName]"
  }
  lappend arrivals($clock,$source) $arrival
  if {$source in {gated ungated}} {
    lappend arrivals($clock,registers) $arrival
  }
}

# GATING CHECKS
# Setup and hold of every gate's enable against its clock pin, with the
# derates of the constraints.
set gates 0
set worst_setup 1e9
set worst_hold 1e9
set setup_pin ""
set hold_pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  incr gates
  set pin [get_pins [[$inst findITerm GATE] getName]]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    lappend failures "gating check of [$inst getName] is not timed"
    continue
  }
  if {$setup < $worst_setup} {
    set worst_setup $setup
    set setup_pin [get_full_name $pin]
  }
  if {$hold < $worst_hold} {
    set worst_hold $hold
    set hold_pin [get_full_name $pin]
  }
}
if {$gates && $worst_setup < 0} {
  lappend failures "gating setup slack $worst_setup ns at $setup_pin"
}
if {$gates && $worst_hold < 0} {
  lappend failures "gating hold slack $worst_hold ns at $hold_pin"
}

# REPORT
set channel [open $::env(LAYOUT_CLOCK_TREE_REPORT) w]
puts $channel "$::env(LAYOUT_DESIGN) $mode $corner"
puts $channel [format "gates %d setup %.3f %s hold %.3f %s" $gates $worst_setup $setup_pin $worst_hold $hold_pin]
puts $channel [format "slew pins %d worst %.3f %s limit %.3f" [llength $tree_pins] $worst_slew $worst_pin $slew_limit]
foreach key [lsort [array names arrivals]] {
  lassign [split $key ,] clock source
  set values [lsort -real $arrivals($key)]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts $channel [format "arrival %s %s pins %d min %.3f mean %.3f max %.3f spread %.3f" $clock $source \
    [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}
foreach failure $failures {
  puts $channel "FAIL $failure"
}
close $channel
if {[llength $failures]} {
  error "clock tree: [llength $failures] failures in $::env(LAYOUT_CLOCK_TREE_REPORT), first: [lindex $failures 0]"
}
puts "clock tree: $::env(LAYOUT_CLOCK_TREE_REPORT) written"
