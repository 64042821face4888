# WIRE VALUES FOR ESTIMATES
# Placement, clock tree and global route estimate wires from these values. A
# routing layer takes RPERSQ over its default width, and CPERSQDIST over the
# width plus EDGECAPACITANCE on both edges, from the kit's technology LEF. A
# cut takes its RESISTANCE. Values are in kohm and pF, the kit's Liberty units.

# Capacitance follows the extraction's corners. Neighbours, which the LEF leaves
# out, add about half again to a routed wire's capacitance in this kit, and
# vias add several times a wire's own resistance, so per-length values carry
# both.
array set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}
set wire_coupling 1.5
set wire_via_pitch 7.5   ;# um of signal wire per via

# KIT FIGURES
set wire_layers {}
set wire_cuts {}
set file [open $::env(LAYOUT_TECH_LEF)]
foreach line [split [read $file] "\n"] {
  set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
  if {[regexp {^LAYER\s} $line]} {
    set layer [lindex $words 1]
    set type ""
    set width 0
    continue
  }
  if {![info exists layer] || $layer == ""} {
    continue
  }
  switch -- [lindex $words 0] {
    END { set layer "" }
    TYPE { set type [lindex $words 1] }
    WIDTH { if {[llength $words] == 3} { set width [lindex $words 1] } }
    RESISTANCE {
      if {$type == "CUT"} {
        dict set wire_cuts $layer [lindex $words 1]
      } elseif {[lindex $words 1] == "RPERSQ"} {
        dict set wire_layers $layer ohms [expr {[lindex $words 2] / $width}]
      }
    }
    CAPACITANCE { dict set wire_layers $layer area [expr {[lindex $words 2] * $width}] }
    EDGECAPACITANCE { dict set wire_layers $layer edge [expr {2.0 * [lindex $words 1]}] }
  }
}
close $file
unset layer

# SETTINGS BY CORNER
# A session with one corner loaded sets that corner's values as its only one.
if {[info exists layout_corners]} {
  set wire_corners $layout_corners
} else {
  set wire_corners [list $corner]
}
foreach wire_corner $wire_corners {
  set option [expr {[info exists layout_corners] ? [list -corner $wire_corner] : {}}]
  set scale $wire_cap_scale($wire_corner)
  set signal_ohms {}
  set signal_cap {}
  dict for {name figures} $wire_layers {
    if {![dict exists $figures ohms] || ![dict exists $figures area] || ![dict exists $figures edge]} {
      continue
    }
    set ohms [dict get $figures ohms]
    set cap [expr {([dict get $figures area] + [dict get $figures edge]) * $wire_coupling * $scale}]
    set_layer_rc -layer $name -resistance [expr {$ohms / 1000.0}] -capacitance $cap {*}$option
    if {[lsearch -exact {Metal2 Metal3 Metal4 Metal5} $name] >= 0} {
      lappend signal_ohms $ohms
      lappend signal_cap $cap
    }
  }
  dict for {name ohms} $wire_cuts {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}] {*}$option
  }

  # Per-length values average Metal2 to Metal5, where signals and clocks run.
  set layers [llength $signal_ohms]
  set ohms [expr {[tcl::mathop::+ {*}$signal_ohms] / $layers + [dict get $wire_cuts Via2] / $wire_via_pitch}]
  set cap [expr {[tcl::mathop::+ {*}$signal_cap] / $layers}]
  set_wire_rc -signal -resistance [expr {$ohms / 1000.0}] -capacitance $cap {*}$option
  set_wire_rc -clock -resistance [expr {$ohms / 1000.0}] -capacitance $cap {*}$option
}
