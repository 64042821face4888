# CLOCK GATES BESIDE THEIR REGISTERS
# A gate whose registers lie apart (the pulse list entries run across the
# partition, the delay line's hold registers along the banks) would drive
# long branches of its own tree. Its registers are split into compact groups,
# halving along the wider side until a group fits within $gate_span_um or
# has fewer than 2 * $gate_group_min registers, and each group gets its own
# copy of the gate on the same clock, enable and test enable nets. Every gate
# then stands at the centre of its registers, and the tree is built below it.
# Each copy adds a free-running clock pin and its branch, so the span is no
# smaller than it must be: at 100 um the partition took 324 copies and 1.6 mW
# more than without copies, at 300 um 55 copies and 0.4 mW.
set gate_block [ord::get_db_block]
set gate_dbu [$gate_block getDbUnitsPerMicron]
set gate_span [expr {round($gate_span_um * $gate_dbu)}]

proc gate_sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  return $points
}

proc gate_span_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc gate_groups {points span minimum} {
  lassign [gate_span_of $points] width height
  set count [llength $points]
  if {max($width, $height) <= $span || $count < 2 * $minimum} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {$count / 2}]
  return [concat [gate_groups [lrange $sorted 0 $half-1] $span $minimum] \
    [gate_groups [lrange $sorted $half end] $span $minimum]]
}

proc gate_place {inst points} {
  set block [$inst getBlock]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Spare gates keep the place, master and LOCKED status of the spare stage,
# which the spare distance was measured with, and the tree is built below
# them where they stand. A copy would also add a load to a full tie net.
set gates {}
foreach inst [$gate_block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master && ![string match spare_* [$inst getName]]} {
    lappend gates $inst
  }
}
set gate_copies 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net == "NULL"} {
    continue
  }
  set groups [gate_groups [gate_sink_points $net] $gate_span $gate_group_min]
  gate_place $gate [lindex $groups 0]
  set copy_index 0
  foreach group [lrange $groups 1 end] {
    incr copy_index
    set name "[$gate getName]_split$copy_index"
    set copy [odb::dbInst_create $gate_block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ne "GCLK" && [$iterm getNet] != "NULL"} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $gate_block "${name}_gclk"]
    $copy_net setSigType [$net getSigType]
    [$copy findITerm GCLK] connect $copy_net
    foreach point $group {
      set sink [lindex $point 2]
      $sink disconnect
      $sink connect $copy_net
    }
    gate_place $copy $group
    incr gate_copies
  }
}
puts "clock gates: [llength $gates] gates, $gate_copies copies added for registers that lie apart"
