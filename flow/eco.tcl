source flow/read_corners.tcl
source flow/extract.tcl
source $::env(LAYOUT_SETTINGS)
set layout $::env(LAYOUT_DIR)
set design $::env(LAYOUT_DESIGN)
set change_file $::env(LAYOUT_ECO_CHANGES)

# START AND RESULT
# A round runs on the routed database unless another one is named, such as a
# released final database with its fill, and writes NAME.odb and NAME.def.
set start_db [expr {[info exists ::env(LAYOUT_ECO_START)] ? $::env(LAYOUT_ECO_START) : "$layout/5_route.odb"}]
set result [expr {[info exists ::env(LAYOUT_ECO_RESULT)] ? $::env(LAYOUT_ECO_RESULT) : "$layout/5_eco"}]
set work [file dirname $result]
set before_spef [expr {[info exists ::env(LAYOUT_ECO_BEFORE)] ? $::env(LAYOUT_ECO_BEFORE) : "$layout/eco_before_"}]
set keep_worse [expr {[info exists ::env(LAYOUT_ECO_KEEP_WORSE)] && $::env(LAYOUT_ECO_KEEP_WORSE)}]

# CHANGE LIST
# Names stay as written, brackets and dollar signs included, so no line is
# ever evaluated as Tcl.
set words {resize 3 swap 3 buffer 4 connect 4 net 2 metal-only 1}
set changes {}
set metal_only_asked 0
set file [open $change_file]
set line_number 0
foreach line [split [read $file] "\n"] {
  incr line_number
  set fields [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {![llength $fields]} {
    continue
  }
  set kind [lindex $fields 0]
  if {![dict exists $words $kind]} {
    error "eco: $change_file:$line_number: unknown change '$kind'"
  }
  set least [dict get $words $kind]
  set most [expr {$kind in {resize swap buffer} ? $least + 1 : $least}]
  if {[llength $fields] < $least || [llength $fields] > $most} {
    error "eco: $change_file:$line_number: '$kind' takes [expr {$least - 1}] to [expr {$most - 1}] names"
  }
  if {$kind == "metal-only"} {
    set metal_only_asked 1
  } else {
    lappend changes [list $line_number {*}$fields]
  }
}
close $file

set kinds [lsort -unique [lmap change $changes {lindex $change 1}]]
set other_kinds [lsearch -all -inline -not -regexp $kinds {^(connect|net)$}]
set metal_only [expr {$metal_only_asked || ([llength $changes] && ![llength $other_kinds])}]
if {$metal_only && [llength $other_kinds]} {
  error "eco: $change_file asks for a metal-only change but also holds [join $other_kinds {, }]"
}

# NO CHANGE
if {![llength $changes]} {
  file copy -force $start_db $result.odb
  file copy -force [file rootname $start_db].def $result.def
  set report [open $work/eco.rpt w]
  puts $report "eco $design: no change, $change_file lists none"
  puts $report "[file tail $result].odb and .def are copies of [file tail $start_db] and its DEF"
  close $report
  puts "eco: $design no change"
  exit
}

read_db $start_db
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]

# SLACK FIGURES
# Worst slack and endpoints under the margin for each corner and side, and
# the slack on both sides at given endpoints.
proc check_figures {} {
  set figures {}
  foreach corner {slow fast} {
    foreach {side check margin} [list max setup $::eco_setup_margin min hold $::hold_margin] {
      set worst [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack]
      set under [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin]
      set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 1e30}]
      dict set figures "$corner $check" [list $wns [llength $under]]
    }
  }
  return $figures
}

# A buffer's endpoint is its first load pin unless the line names one.
proc change_endpoint {change} {
  switch [lindex $change 1] {
    resize - swap {return [lindex $change 4]}
    buffer {return [expr {[llength $change] > 5 ? [lindex $change 5] : [lindex [split [lindex $change 4] ,] 0]}]}
  }
  return ""
}

proc endpoint_figures {pins} {
  set figures {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "eco: endpoint $name is not a pin of the design"
    }
    dict set figures $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $figures
}

# TIMING BEFORE
# From the SPEFs that the timing report extracted from this same database.
# The constraints are read again on the extracted wires, because the port
# budgets count from the register nearest the mean clock arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $before_spef$corner.spef
}
read_sdc $::env(LAYOUT_SDC)
set endpoints [lsort -unique [lsearch -all -inline -not -exact [lmap change $changes {change_endpoint $change}] ""]]
set checks_before [check_figures]
set endpoints_before [endpoint_figures $endpoints]

# PLACES BEFORE
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# LOCKED CELLS
# Only new and resized cells may move. Every other placed cell is locked
# ahead of the edits, since buffer insertion and antenna diodes also nudge
# neighbours, and is set back to PLACED once the routing is done.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# EDITS
global_route -start_incremental
set moving {}
set touched {}
set created {}
set added 0
set resized 0
set reconnected 0
foreach change $changes {
  lassign $change line_number kind
  set where "$change_file:$line_number"
  switch $kind {
    resize - swap {
      lassign $change - - name master_name
      set inst [$block findInst $name]
      set master [$db findMaster $master_name]
      if {$inst == "NULL" || $master == "NULL"} {
        error "eco: $where: no instance $name or no master $master_name"
      }
      set old_master [$inst getMaster]
      if {$kind == "resize" && [regsub {_[0-9]+$} [$old_master getName] ""] != [regsub {_[0-9]+$} $master_name ""]} {
        error "eco: $where: $master_name is not a size of [$old_master getName]"
      }
      set old_pins [lsort [lmap term [$old_master getMTerms] {$term getName}]]
      set new_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
      if {$old_pins != $new_pins} {
        error "eco: $where: $master_name has other pins than [$old_master getName]"
      }
      if {![$inst swapMaster $master]} {
        error "eco: $where: $name cannot take $master_name"
      }
      if {[$inst getPlacementStatus] == "LOCKED" && !$metal_only} {
        $inst setPlacementStatus PLACED
      }
      lappend moving $inst
      incr resized
    }
    buffer {
      lassign $change - - net_name master_name load_names
      if {[$block findNet $net_name] == "NULL" || [$db findMaster $master_name] == "NULL"} {
        error "eco: $where: no net $net_name or no master $master_name"
      }
      set loads {}
      foreach load_name [split $load_names ,] {
        set load [get_pins -quiet $load_name]
        if {![llength $load] || [get_full_name [get_nets -of_objects $load]] != $net_name} {
          error "eco: $where: $load_name is not a pin on $net_name"
        }
        lappend loads $load
      }
      set buffer [insert_buffer -buffer_cell [get_lib_cells */$master_name] -load_pins $loads \
        -buffer_name eco_${line_number}_ -net_name eco_${line_number}_]
      set inst [$block findInst [get_full_name $buffer]]
      lappend moving $inst
      incr added
    }
    net {
      lassign $change - - net_name
      if {[$block findNet $net_name] != "NULL"} {
        error "eco: $where: net $net_name exists already"
      }
      lappend created [odb::dbNet_create $block $net_name]
    }
    connect {
      lassign $change - - name pin_name net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst == "NULL" || $net == "NULL"} {
        error "eco: $where: no instance $name or no net $net_name"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        error "eco: $where: $name has no signal pin $pin_name"
      }
      # Spare cells and their tie nets are held by dont_touch against
      # repair, so the hold is lifted for the edit alone.
      set old_net [$iterm getNet]
      set held [lmap object [list $inst $old_net $net] {expr {$object != "NULL" && [$object isDoNotTouch]}}]
      foreach object [list $inst $old_net $net] {
        if {$object != "NULL"} {
          $object setDoNotTouch 0
        }
      }
      if {$old_net != "NULL"} {
        lappend touched $old_net
        $iterm disconnect
      }
      $iterm connect $net
      foreach object [list $inst $old_net $net] hold $held {
        if {$object != "NULL"} {
          $object setDoNotTouch $hold
        }
      }
      lappend touched $net
      incr reconnected
    }
  }
}

# LEGALIZATION
if {!$metal_only} {
  detailed_placement
}
check_placement

# WIRES OF THE TOUCHED NETS
foreach inst $moving {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# DETAILED ROUTE AND ANTENNAS
# A metal-only round mends antennas with metal bridges alone, because a
# diode would be a new cell in the base layers.
proc route_count {file} {
  detailed_route -output_drc $file -verbose 1
  set channel [open $file]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $violations
}
set violations [route_count $work/eco_drc.rpt]
set antennas [check_antennas -report_file $work/eco_antenna.rpt]
if {$antennas} {
  if {$metal_only} {
    repair_antennas $antenna_cell -jumper_only
  } else {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
  }
  set violations [route_count $work/eco_drc.rpt]
  set antennas [check_antennas -report_file $work/eco_antenna.rpt]
}

# CELLS MOVED
set moved 0
set largest 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    continue
  }
  lassign [dict get $places $name] x y
  lassign [$inst getLocation] new_x new_y
  if {$x != $new_x || $y != $new_y} {
    incr moved
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
    set largest [expr {max($largest, $distance)}]
  }
}

foreach inst $locked {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
source flow/check_supply.tcl
write_db $result.odb.tmp
write_def $result.def.tmp

# TIMING AFTER
foreach corner {slow fast} {
  extract_corner $corner $work/eco_after_$corner.spef
  read_spef -corner $corner $work/eco_after_$corner.spef
}
read_sdc $::env(LAYOUT_SDC)
set checks_after [check_figures]
set endpoints_after [endpoint_figures $endpoints]

# REPORT
# A round is worse, and fails, when a check that ends under its margin lost
# worst slack or gained endpoints under the margin. A check that lost more
# than a picosecond but stays above its margin is only listed.
set report [open $work/eco.rpt w]
set mode [expr {$metal_only ? "metal-only" : "timing"}]
puts $report "eco $design: [llength $changes] changes from $change_file"
puts $report "mode $mode"
puts $report ""
puts $report "changes, with slack at their endpoints (ns), setup and hold over both corners"
foreach change $changes {
  set text [join [lrange $change 1 end] " "]
  set endpoint [change_endpoint $change]
  if {$endpoint == ""} {
    puts $report "  $text"
    continue
  }
  lassign [dict get $endpoints_before $endpoint] setup_before hold_before
  lassign [dict get $endpoints_after $endpoint] setup_after hold_after
  puts $report [format "  %s\n      setup %7.3f -> %7.3f   hold %7.3f -> %7.3f" $text \
    $setup_before $setup_after $hold_before $hold_after]
}
puts $report ""
puts $report "checks: worst slack (ns) and endpoints under the margin, before -> after"
set worse {}
set lower {}
foreach check [dict keys $checks_before] {
  lassign [dict get $checks_before $check] wns_before under_before
  lassign [dict get $checks_after $check] wns_after under_after
  puts $report [format "  %-11s %7.3f -> %7.3f   %4d -> %4d" $check $wns_before $wns_after $under_before $under_after]
  if {$under_after && ($wns_after < $wns_before || $under_after > $under_before)} {
    lappend worse $check
  } elseif {$wns_after < $wns_before - 0.001} {
    lappend lower $check
  }
}
puts $report ""
puts $report "cells added $added, resized or swapped $resized, pins reconnected $reconnected"
puts $report [format "existing cells moved %d, largest move %.2f um" $moved $largest]
puts $report "nets rerouted [llength $touched], [llength $created] of them new"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
puts $report "timing worse: [expr {[llength $worse] ? [join $worse {, }] : "none"}]"
puts $report "lower but above the margin: [expr {[llength $lower] ? [join $lower {, }] : "none"}]"
close $report

# A rehearsal keeps a round whose timing got worse, because the sign-off
# command is to judge it, and the report says so.
if {[llength $worse] && $keep_worse && !$violations && !$antennas} {
  set report [open $work/eco.rpt a]
  puts $report "kept although timing is worse: [join $worse {, }]"
  close $report
} elseif {[llength $worse] || $violations || $antennas} {
  file delete $result.odb.tmp $result.def.tmp
  error "eco: $design round leaves timing worse ([join $worse {, }]), $violations router and $antennas antenna violations, see $work/eco.rpt"
}
file rename -force $result.odb.tmp $result.odb
file rename -force $result.def.tmp $result.def
puts "eco: $design [llength $changes] changes, $violations router violations, $antennas antenna violations"
