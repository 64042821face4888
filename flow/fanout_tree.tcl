# Only the repeaters that repair steps added are taken out. Buffers and
# inverters of synthesis belong to the logic and count as loads.
proc tree_repeater {inst} {
  return [expr {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]] &&
    [regexp {^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split)} [$inst getName]]}]
}

proc tree_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits points {x y item} into groups of at most $size, halving along the
# wider side each time, so that every group is compact and all are nearly full.
proc tree_groups {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {($count + $size - 1) / $size}]
  set first_groups [expr {$groups / 2}]
  set first [expr {min($first_groups * $size, ($count * $first_groups + $groups - 1) / $groups)}]
  return [concat [tree_groups [lrange $sorted 0 $first-1] $size] [tree_groups [lrange $sorted $first end] $size]]
}

# Takes out the buffers and inverters that earlier steps hung on a port's net,
# and drives its loads through a tree of fanout $size. Each level's buffers
# stand at the centres of their groups and are legalized later.
proc build_fanout_tree {port size leaf_master upper_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    error "fanout tree: no net on port $port"
  }
  set root [$bterm getNet]

  # OLD BUFFERS
  set sinks {}
  set old {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_repeater $inst]} {
        set flip [expr {[string match *inv* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend queue [$output getNet] $flip
          }
        }
        lappend old $inst
      } elseif {$inverted} {
        error "fanout tree: [$inst getName] sees $port inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $old {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }

  # NEW TREE
  set db [ord::get_db]
  set points [lmap iterm $sinks {concat [tree_location $iterm] [list $iterm]}]
  set level 0
  set buffers 0
  while {[llength $points] > $size} {
    set master [$db findMaster [expr {$level ? $upper_master : $leaf_master}]]
    set next {}
    set index 0
    foreach group [tree_groups $points $size] {
      set name "fanout_tree_${port}_${level}_$index"
      set inst [odb::dbInst_create $block $master $name]
      # A net named like its buffer is refused by some netlist readers and left
      # without parasitics by a SPEF reader, so the net takes a suffix.
      set net [odb::dbNet_create $block ${name}_out]
      set x 0
      set y 0
      foreach point $group {
        lassign $point px py iterm
        $iterm disconnect
        $iterm connect $net
        incr x $px
        incr y $py
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm X] connect $net
      lappend next [list $x $y [$inst findITerm A]]
      incr index
      incr buffers
    }
    set points $next
    incr level
  }
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $root
  }
  puts "fanout tree: $port drives [llength $sinks] pins through $buffers buffers in $level levels,\
    [llength $old] earlier buffers and inverters removed"
}
