set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chain_clocks {clk_smp clk_smp clk_smp clk_ring}

# Follows a clock pin back through clock gates and buffers to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      break
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock == "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set clock [lindex $inputs 0]
    }
    set net [$clock getNet]
  }
  return ""
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal stripes, west to east in even stripes and back
# in odd ones. The stripe height sqrt(3 A / N) balances the runs along the
# stripes against the hops within them.
proc serpentine {insts} {
  if {![llength $insts]} {
    return {}
  }
  set points {}
  foreach inst $insts {
    lappend points [concat [center $inst] [list $inst]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  set stripe [expr {max($::row_height, round(sqrt(3.0 * $area / [llength $insts]) / $::row_height) * $::row_height)}]
  set y_start [lindex $ys 0]
  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set band [expr {($y - $y_start) / $stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# FLOPS BY CLOCK
set flops [dict create clk_smp {} clk_ring {}]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data == "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan stitch: the clock of [$inst getName] leads to '$root', not to clk_smp or clk_ring"
  }
  dict lappend flops $root $inst
}

# CHAINS
# Chains 0 to 2 are three runs of one serpentine through the clk_smp flops,
# whose lengths differ by one flop at most.
set sample_order [serpentine [dict get $flops clk_smp]]
set count [llength $sample_order]
set chains {}
for {set index 0} {$index < 3} {incr index} {
  set first [expr {$count * $index / 3}]
  set last [expr {$count * ($index + 1) / 3 - 1}]
  lappend chains [lrange $sample_order $first $last]
}
lappend chains [serpentine [dict get $flops clk_ring]]

set listing [open $::env(LAYOUT_DIR)/scan_chains.txt w]
puts $listing "# chain position clock instance"
for {set index 0} {$index < 4} {incr index} {
  set chain [lindex $chains $index]
  set clock [lindex $chain_clocks $index]
  if {![llength $chain]} {
    error "scan stitch: chain $index has no $clock flops"
  }

  # ENDS OF THE CHAIN
  # Chain j runs on to whatever scan_in[j] fed before (the partitions in the
  # top), or else to scan_out[j]. The chain is turned so that it starts nearer
  # scan_in[j].
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    error "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set in_net [$scan_in getNet]
  if {$in_net == "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set onward [lmap iterm [$in_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set start [center [lindex [$scan_in getBPins] 0]]
  if {[llength $onward]} {
    set end [center [lindex $onward 0]]
  } else {
    set end [center [lindex [$scan_out getBPins] 0]]
  }
  if {[distance [center [lindex $chain 0]] $start] + [distance [center [lindex $chain end]] $end] >
      [distance [center [lindex $chain end]] $start] + [distance [center [lindex $chain 0]] $end]} {
    set chain [lreverse $chain]
  }

  # A spare register takes no clock in func mode, so a chain that starts or
  # ends on one leaves scan_in[j] or scan_out[j] without an arc in the level's
  # timing views. The nearest design register moves to that end.
  foreach side {end start} {
    if {$side eq "start"} {
      set chain [lreverse $chain]
    }
    set tail [llength $chain]
    while {$tail > 0 && [string match spare_* [[lindex $chain $tail-1] getName]]} {
      incr tail -1
    }
    if {$tail > 0 && $tail < [llength $chain]} {
      set chain [concat [lrange $chain 0 $tail-2] [lrange $chain $tail end] [list [lindex $chain $tail-1]]]
    }
    if {$side eq "start"} {
      set chain [lreverse $chain]
    }
  }

  # LINKS
  set previous $in_net
  set wire 0
  set here $start
  set position 0
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
    set wire [expr {$wire + [distance $here [center $inst]]}]
    set here [center $inst]
    puts $listing "$index $position $clock [$inst getName]"
    incr position
  }
  set wire [expr {$wire + [distance $here $end]}]

  # The tie cell that held scan_out[j] low is removed with its net.
  if {[llength $onward]} {
    foreach iterm $onward {
      $iterm disconnect
      $iterm connect $previous
    }
  } else {
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {![llength $loads]} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  set length [llength $chain]
  set wire [format %.1f [expr {$wire / 1000.0 / $dbu}]]
  puts "scan stitch: chain $index on $clock, $length flops, $wire mm between cell centres"
  puts $listing "# chain $index $clock $length flops $wire mm"
}
close $listing
