source flow/read_corners.tcl
source $::env(LAYOUT_SETTINGS)
source flow/extract.tcl
set layout $::env(LAYOUT_DIR)
read_db $layout/final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# FINAL VIEWS
write_verilog -remove_cells $fill_cells $layout/final.v
foreach corner {slow typ fast} {
  extract_corner $corner $layout/final_$corner.spef
}
foreach corner $layout_corners {
  read_spef -corner $corner $layout/final_$corner.spef
}
read_sdc $::env(LAYOUT_SDC)

# CHANGED NETS
# Every net that the change list names, with its routed length, its load
# pins, the worst slew on it over both corners and the worst setup (slow)
# and hold (fast) slack of the paths through it.
set names {}
set file [open $::env(LAYOUT_ECO_CHANGES)]
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    net { lappend names [lindex $fields 1] }
    connect { lappend names [lindex $fields 3] }
  }
}
close $file

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set units [$block getDbUnitsPerMicron]
set report [open $layout/changed_nets.rpt w]
puts $report [format "%-36s %9s %5s %9s %9s %9s" net length_um loads slew_ns setup_ns hold_ns]
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "rehearsal views: net $name of the change list is not in the database"
  }
  set wire [$net getWire]
  set length [expr {$wire == "NULL" ? 0.0 : [$wire getLength] / double($units)}]
  set slew 0.0
  set setup 1e30
  set hold 1e30
  set loads 0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [pin_name $iterm]]]
    if {![llength $pin]} {
      error "rehearsal views: no timing pin for [pin_name $iterm]"
    }
    if {[$iterm isInputSignal]} {
      incr loads
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if {$pin_setup ne "INF" && $pin_setup ne ""} {
      set setup [expr {min($setup, $pin_setup)}]
    }
    if {$pin_hold ne "INF" && $pin_hold ne ""} {
      set hold [expr {min($hold, $pin_hold)}]
    }
  }
  puts $report [format "%-36s %9.1f %5d %9.3f %9s %9s" $name $length $loads $slew \
    [expr {$setup == 1e30 ? "none" : [format %.3f $setup]}] [expr {$hold == 1e30 ? "none" : [format %.3f $hold]}]]
}
close $report
puts "rehearsal views: final.v, three SPEFs and changed_nets.rpt written"
