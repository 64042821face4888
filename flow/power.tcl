# INPUTS
set level $::env(POWER_LEVEL)
set report $::env(POWER_REPORT)
set blocks [expr {[info exists ::env(POWER_BLOCK_INSTANCES)] ? $::env(POWER_BLOCK_INSTANCES) : {}}]

set inputs [concat $::env(POWER_LIBS) $::env(POWER_SDC) $::env(POWER_SPEF) $::env(POWER_SAIF)]
if {[info exists ::env(POWER_DB)]} {
  lappend inputs $::env(POWER_DB) {*}$::env(POWER_LEFS)
} else {
  lappend inputs {*}$::env(POWER_NETLISTS)
}
if {[llength $blocks]} {
  lappend inputs $::env(POWER_BLOCK_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    error "power: $path is missing"
  }
}

# DESIGN
# A single level is read from its final database. The whole block links the
# partition's final netlist into the top's, because the top's database holds
# the partition as an abstract.
if {[info exists ::env(POWER_DB)]} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(POWER_DB)]} {
  read_db $::env(POWER_DB)
} else {
  foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(POWER_SPEF)
foreach instance $blocks {
  read_spef -path $instance $::env(POWER_BLOCK_SPEF)
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# ANNOTATION
# Pins without activity of their own would take a default toggle rate, so
# more than a small share of them stops the run.
set faults {}
set report_file [open $report w]
puts $report_file "power of $level: $::env(POWER_CORNER) corner, constraints $::env(POWER_SDC)"
puts $report_file "activity: $::env(POWER_SAIF), scope $::env(POWER_SCOPE)"
puts $report_file "parasitics: $::env(POWER_SPEF)[expr {[llength $blocks] ? ", $::env(POWER_BLOCK_SPEF) (-path [join $blocks {, }])" : ""}]"

set annotation_file $report.annotation
report_activity_annotation > $annotation_file
set sources {}
set channel [open $annotation_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    dict set sources $source $count
  }
}
close $channel
if {![dict exists $sources unannotated]} {
  error "power: the activity annotation report has no count of unannotated pins"
}
set pins [tcl::mathop::+ {*}[dict values $sources]]
set unannotated [dict get $sources unannotated]
set unannotated_pct [expr {$pins ? 100.0 * $unannotated / $pins : 100.0}]
puts $report_file [format "annotation: %d pins, %d without activity (%.2f%%, limit %.2f%%); %s" \
  $pins $unannotated $unannotated_pct $::env(POWER_UNANNOTATED_MAX_PCT) $sources]
if {$unannotated_pct > $::env(POWER_UNANNOTATED_MAX_PCT)} {
  lappend faults [format "%d of %d pins have no activity (%.2f%%, limit %.2f%%)" \
    $unannotated $pins $unannotated_pct $::env(POWER_UNANNOTATED_MAX_PCT)]
}

source flow/annotation.tcl
lassign [unannotated_drivers] drivers open_spares partial
puts $report_file [format "parasitics: %d drivers unannotated, %d partially (limit %d), %d open spare outputs" \
  $drivers $partial $::env(POWER_UNANNOTATED_DRIVERS_MAX) $open_spares]
if {$drivers + $partial > $::env(POWER_UNANNOTATED_DRIVERS_MAX)} {
  lappend faults "[expr {$drivers + $partial}] drivers lack parasitics, more than $::env(POWER_UNANNOTATED_DRIVERS_MAX)"
}

# POWER BY GROUP
set groups_file $report.groups
report_power -digits 6 > $groups_file
set channel [open $groups_file]
set group_text [read $channel]
close $channel
puts $report_file "\n$group_text"
set group {}
foreach line [split $group_text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> name \
      internal switching leakage total]} {
    dict set group $name [list $internal $switching $leakage $total]
  }
}
foreach name {Sequential Combinational Clock Macro Total} {
  if {![dict exists $group $name]} {
    error "power: report_power gave no $name group"
  }
}

# CLOCK NETWORK
# A cell belongs to the clock tree where one of its outputs carries a clock:
# the clock gates and the buffers before and behind them.
set clock_cells {}
set clock_objects {}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  if {![get_property $pin is_hierarchical] && [llength [get_property $pin clocks]]} {
    set cell [get_property $pin instance]
    dict set clock_cells [get_full_name $cell] [get_property $cell ref_name]
    dict set clock_objects [get_full_name $cell] $cell
  }
}

# POWER BY INSTANCE
# Each leaf cell's power, summed by part (a partition instance or the level's
# own cells) and by kind of clock cell.
set instances_file $report.instances
report_power -instances [get_cells -hierarchical -filter "is_hierarchical == 0" *] -digits 9 > $instances_file
set parts [concat $blocks [list own]]
foreach part $parts {
  foreach kind {all gates buffers other} {
    dict set sums $part $kind 0.0
    dict set counts $part $kind 0
  }
}
set channel [open $instances_file]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]
      || ![string is double -strict $total]} {
    continue
  }
  set name [string map {\\ {}} $name]
  dict set instance_power $name $total
  set part own
  foreach instance $blocks {
    if {[string match $instance/* $name]} {
      set part $instance
    }
  }
  set kinds all
  if {[dict exists $clock_cells $name]} {
    set master [dict get $clock_cells $name]
    if {$master eq $::env(POWER_CLOCK_GATE)} {
      lappend kinds gates
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend kinds buffers
    } else {
      lappend kinds other
    }
  }
  foreach kind $kinds {
    dict set sums $part $kind [expr {[dict get $sums $part $kind] + $total}]
    dict set counts $part $kind [expr {[dict get $counts $part $kind] + 1}]
  }
}
close $channel

# SPARE CELLS
# The spare cells, and the clock cells whose fanout cone holds spare cells
# alone, such as the buffers that the tree puts below a spare region gate.
# A cone that leaves the level through a hierarchical pin holds design cells.
proc spare_cell {name} {
  return [regexp {^spare_g[0-9]+_} [lindex [split $name /] end]]
}

proc spare_only {name} {
  global clock_cells clock_objects spare_cone
  if {[dict exists $spare_cone $name]} {
    return [dict get $spare_cone $name]
  }
  dict set spare_cone $name 0
  set only 1
  set loads 0
  foreach output [get_pins -of_objects [dict get $clock_objects $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      incr loads
      if {[get_property $pin is_hierarchical]} {
        set only 0
        continue
      }
      set load [get_full_name [get_property $pin instance]]
      if {[spare_cell $load]} {
        continue
      }
      if {![dict exists $clock_cells $load] || ![spare_only $load]} {
        set only 0
      }
    }
  }
  set only [expr {$only && $loads > 0}]
  dict set spare_cone $name $only
  return $only
}

# The timer takes a closed spare gate's output as constant, so the buffers
# that the tree put below it carry no clock. They are found from the gates.
set pending {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $::env(POWER_CLOCK_GATE)" *] {
  if {[spare_cell [get_full_name $cell]]} {
    lappend pending $cell
  }
}
while {[llength $pending]} {
  set next {}
  foreach cell $pending {
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} {
        continue
      }
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} {
          continue
        }
        set load [get_property $pin instance]
        set load_name [get_full_name $load]
        if {[spare_cell $load_name] || [dict exists $clock_cells $load_name]} {
          continue
        }
        dict set clock_cells $load_name [get_property $load ref_name]
        dict set clock_objects $load_name $load
        lappend next $load
      }
    }
  }
  set pending $next
}

set spare_cone {}
foreach part $parts {
  foreach kind {spare spare_clock} {
    dict set sums $part $kind 0.0
    dict set counts $part $kind 0
  }
}
dict for {name power} $instance_power {
  if {[spare_cell $name]} {
    set kind spare
  } elseif {[dict exists $clock_cells $name] && [spare_only $name]} {
    set kind spare_clock
  } else {
    continue
  }
  set part own
  foreach instance $blocks {
    if {[string match $instance/* $name]} {
      set part $instance
    }
  }
  dict set sums $part $kind [expr {[dict get $sums $part $kind] + $power}]
  dict set counts $part $kind [expr {[dict get $counts $part $kind] + 1}]
}

set instance_sum 0.0
foreach part $parts {
  set instance_sum [expr {$instance_sum + [dict get $sums $part all]}]
}
set total [lindex [dict get $group Total] 3]
if {abs($instance_sum - $total) > 0.001 * $total} {
  error [format "power: the cells add up to %.6f W, the groups to %.6f W" $instance_sum $total]
}

# SUMMARY
proc mw {watts} {
  return [format "%.3f" [expr {1000.0 * $watts}]]
}
proc share {part whole} {
  return [format "%.1f%%" [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]]
}

lassign [dict get $group Total] internal switching leakage total
set clock_group [lindex [dict get $group Clock] 3]
set lines {}
lappend lines "power: $level total [mw $total] mW (internal [mw $internal], switching [mw $switching],\
  leakage [mw $leakage])"
foreach name {Sequential Combinational Clock Macro} {
  lappend lines "power: $level group $name [mw [lindex [dict get $group $name] 3]] mW\
    ([share [lindex [dict get $group $name] 3] $total])"
}
foreach part $parts {
  set label [expr {$part eq "own" ? "$level own cells" : $part}]
  set all [dict get $sums $part all]
  set tree [expr {[dict get $sums $part gates] + [dict get $sums $part buffers] + [dict get $sums $part other]}]
  set line "power: $label [mw $all] mW, clock tree [mw $tree] mW ([share $tree $all]):\
    [dict get $counts $part gates] gates [mw [dict get $sums $part gates]] mW,\
    [dict get $counts $part buffers] buffers [mw [dict get $sums $part buffers]] mW"
  if {[dict get $counts $part other]} {
    append line ", [dict get $counts $part other] other cells [mw [dict get $sums $part other]] mW"
  }
  lappend lines $line
}
foreach part $parts {
  set label [expr {$part eq "own" ? "$level own cells" : $part}]
  set spare [dict get $sums $part spare]
  set spare_clock [dict get $sums $part spare_clock]
  lappend lines "power: $label spares [mw [expr {$spare + $spare_clock}]] mW:\
    [dict get $counts $part spare] spare cells [mw $spare] mW,\
    [dict get $counts $part spare_clock] clock cells serving spares alone [mw $spare_clock] mW"
}
set tree_all 0.0
foreach part $parts {
  foreach kind {gates buffers other} {
    set tree_all [expr {$tree_all + [dict get $sums $part $kind]}]
  }
}
lappend lines "power: $level clock share [share $clock_group $total] by the Clock group,\
  [share $tree_all $total] by the gates and buffers ([mw $tree_all] mW)"

foreach line $lines {
  puts $report_file $line
  puts $line
}
close $report_file

if {[llength $faults]} {
  error "power: $level: [join $faults {; }]"
}
puts "power: $level passes"
