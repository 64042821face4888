source flow/read_views.tcl
read_db $::env(LAYOUT_DIR)/final.odb
read_spef $::env(LAYOUT_DIR)/final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set report $::env(LAYOUT_DIR)/clock_skew_$corner.rpt

# SKEW
# Setup skew is read at the slow corner and hold skew at the fast one. Both
# include the clock gating checks at the gates' CLK pins.
set side [expr {$corner eq "fast" ? "-hold" : "-setup"}]
with_output_to_variable skew [list report_clock_skew $side -digits 3]
if {![regexp {skew} $skew]} {
  error "clock skew: report_clock_skew printed no skew"
}

# CLOCK SOURCE OF EACH REGISTER
# A register's clock net is followed back through single-input cells to the
# output of a clock gate or to a clock port. A gate that pbl_cg places is the
# instance u_cell inside it. Every other gate was added by synthesis.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      error "clock skew: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      return [expr {[regexp {\.u_cell(_split[0-9]+)?$} [$inst getName]] ? "rtl_gate" : "inferred_gate"}]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      error "clock skew: clock net [$net getName] passes [$inst getName] with [llength $inputs] inputs"
    }
    set net [lindex $inputs 0]
  }
  error "clock skew: clock net [$net getName] is deeper than 64 cells"
}

# ARRIVAL SPREAD
# The rising clock arrival at every register clock pin, by clock and source.
# The SRAMs are clocked early on purpose and are listed apart as macros.
set edge [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
array set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock skew: [get_full_name $pin] has [llength $clocks] clocks"
  }
  set clock [get_full_name [lindex $clocks 0]]
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "clock skew: no clock net at [get_full_name $pin]"
  }
  set arrival [get_property $pin $edge]
  if {![string is double -strict $arrival]} {
    error "clock skew: no clock arrival at [get_full_name $pin]"
  }
  set source [clock_source [$iterm getNet]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set source "macro"
  } else {
    lappend arrivals($clock,registers) $arrival
  }
  lappend arrivals($clock,$source) $arrival
}

set channel [open $report w]
puts $channel "$::env(LAYOUT_DESIGN) $corner [string range $edge 8 end] clock arrival at register clock pins (ns)"
puts $channel [format "%-9s %-14s %6s %8s %8s %8s %8s" clock source pins min mean max spread]
foreach key [lsort [array names arrivals]] {
  lassign [split $key ,] clock source
  set values [lsort -real $arrivals($key)]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  puts $channel [format "%-9s %-14s %6d %8.3f %8.3f %8.3f %8.3f" $clock $source [llength $values] \
    $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}
puts $channel ""
puts $channel $skew
close $channel
puts "clock skew: $report written"
