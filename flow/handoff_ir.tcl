source flow/read_views.tcl
read_db $::env(LAYOUT_DIR)/final.odb
set design $::env(LAYOUT_DESIGN)
set folder $::env(HANDOFF_IR)
set block [ord::get_db_block]

# POWER
# The timer spreads the power over the cells at its default activity. Every
# cell is then scaled so that the level draws the power of its own sign-off
# run at the workload. A hardened block below has no power in its timing
# model, so it is given the power of its own sign-off run.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set block_power {}
foreach {master milliwatts} $::env(HANDOFF_BLOCK_POWER) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set block_power [$inst getName] [expr {$milliwatts / 1e3}]
    }
  }
}
set block_watts [tcl::mathop::+ 0.0 {*}[dict values $block_power]]

report_power -instances [get_cells *] -format json > $folder/timer_power.json
set channel [open $folder/timer_power.json]
set power_text [read $channel]
close $channel
set cell_power {}
foreach {entry name watts} [regexp -all -inline {"name": "((?:[^"\\]|\\.)*)",[^\}]*?"total": ([-0-9.e+]+)} $power_text] {
  set name [string map {\\ {}} $name]
  if {![dict exists $block_power $name]} {
    dict set cell_power $name $watts
  }
}
set timer_watts [tcl::mathop::+ 0.0 {*}[dict values $cell_power]]
set level_watts [expr {$::env(HANDOFF_POWER_MW) / 1e3}]
if {![dict size $cell_power] || $timer_watts <= 0 || $level_watts <= $block_watts} {
  error "hand-off IR: cannot scale [dict size $cell_power] cells of $timer_watts W to $level_watts W less $block_watts W of blocks"
}
set scale [expr {($level_watts - $block_watts) / $timer_watts}]
dict for {name watts} $cell_power {
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
}
dict for {name watts} $block_power {
  set_pdnsim_inst_power -inst $name -power $watts
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "hand-off IR: $design has no net $net_name"
  }
  set volts [expr {[$net getSigType] eq "POWER" ? $::env(HANDOFF_SUPPLY) : 0.0}]

  # FEED POINTS
  # The net is fed at both ends of each strap on its highest layer, as a ring
  # or grid around the block would feed it.
  set straps {}
  set top_level -1
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        set top_level $level
        set straps {}
      }
      if {$level == $top_level} {
        lappend straps $box
      }
    }
  }
  if {![llength $straps]} {
    error "hand-off IR: $net_name has no straps"
  }
  set layer [[[lindex $straps 0] getTechLayer] getName]
  set units [$block getDbUnitsPerMicron]
  set channel [open $folder/$net_name.vsrc w]
  set points 0
  foreach box $straps {
    set x1 [expr {[$box xMin] / double($units)}]
    set y1 [expr {[$box yMin] / double($units)}]
    set x2 [expr {[$box xMax] / double($units)}]
    set y2 [expr {[$box yMax] / double($units)}]
    if {$x2 - $x1 >= $y2 - $y1} {
      set size [expr {$y2 - $y1}]
      set ends [list [expr {$x1 + $size / 2}] [expr {($y1 + $y2) / 2}] [expr {$x2 - $size / 2}] [expr {($y1 + $y2) / 2}]]
    } else {
      set size [expr {$x2 - $x1}]
      set ends [list [expr {($x1 + $x2) / 2}] [expr {$y1 + $size / 2}] [expr {($x1 + $x2) / 2}] [expr {$y2 - $size / 2}]]
    }
    foreach {x y} $ends {
      puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
      incr points
    }
  }
  close $channel

  # STATIC DROP
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $folder/$net_name.vsrc -voltage_file $folder/$net_name.voltage.csv \
    -enable_em -em_outfile $folder/$net_name.current.csv
  set channel [open $folder/$net_name.voltage.csv]
  gets $channel heading
  set worst 0.0
  set worst_at ""
  set total 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    set total [expr {$total + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set worst_at [lrange $fields 0 end-1]
    }
  }
  close $channel
  if {!$count} {
    error "hand-off IR: $net_name.voltage.csv holds no pin"
  }
  set channel [open $folder/$net_name.rpt w]
  puts $channel "$design $net_name at $volts V, typical corner"
  puts $channel "feed points: $points, both ends of [llength $straps] $layer straps, listed in $net_name.vsrc"
  puts $channel [format "power %.2f mW: %d instances %.2f mW (the timer's %.2f mW times %.4f), %d blocks %.2f mW" \
    [expr {1e3 * $level_watts}] [dict size $cell_power] [expr {1e3 * $scale * $timer_watts}] \
    [expr {1e3 * $timer_watts}] $scale [dict size $block_power] [expr {1e3 * $block_watts}]]
  puts $channel [format "worst drop %.3f mV (%.4f%%) at %s" [expr {$worst * 1e3}] \
    [expr {100 * $worst / $::env(HANDOFF_SUPPLY)}] [join $worst_at { }]]
  puts $channel [format "mean drop %.3f mV over %d pins" [expr {1e3 * $total / $count}] $count]
  close $channel
}
puts "hand-off IR: $design written"
