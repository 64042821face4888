source flow/read_corners.tcl
source $::env(LAYOUT_SETTINGS)
source flow/report_stage.tcl
read_db $::env(LAYOUT_DIR)/3_place.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# SPARE GATES HELD
# The spare gates were left free for the scan_en tree of the placement stage.
# From here on they keep the place and master of the spare stage.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_gate[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source flow/gate_split.tcl
detailed_placement

# SRAM CLOCK PINS OFF THE TREE
# The tree is built for the registers alone. Each SRAM's clock pin then joins
# the clock input of the gate of its own read registers, so the SRAM is
# clocked one gate and its branch ahead of them. Its read path, the longest
# in the design, gains that time, and hold into the SRAM gets easier, at the
# cost of its address and data setup, which have several ns to spare.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm $sram_clock_pin]
  if {![[$inst getMaster] isBlock] || $clock_pin == "NULL" || [$clock_pin getNet] == "NULL"} {
    continue
  }
  lappend srams $inst [$clock_pin getNet]
  $clock_pin disconnect
}

# CLOCK TREES
# Liberty's fanout limit of 8 binds the clock nets too.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers \
  -root_buf $cts_root_buffer -apply_ndr none {*}$::env(LAYOUT_CTS_OPTIONS)

# SRAM CLOCK PINS ON THE TREE
# A read register is the first register behind the SRAM's first data output,
# and its clock gate lies behind the buffers of its clock net. The SRAM joins
# the gate's clock input, or without a gate the read register's own clock
# net, and where that net has no load to spare, the next net towards the
# root. A buffer at the pin keeps its edge sharp at the end of the branch.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc read_clock_net {sram} {
  set nets [list [[$sram findITerm $::sram_read_pin] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set clock [$inst findITerm $::register_clock_pin]
        if {$clock != "NULL" && [$clock getNet] != "NULL"} {
          return [$clock getNet]
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set nets $next
  }
  return NULL
}

proc gate_clock_net {net} {
  set gate [driver_of $net]
  while {$gate != "NULL" && [[$gate getMaster] getName] != $::clock_gate_master} {
    set net [input_net_of $gate]
    set gate [expr {$net == "NULL" ? "NULL" : [driver_of $net]}]
  }
  if {$gate == "NULL"} {
    return NULL
  }
  return [[$gate findITerm $::clock_gate_clock_pin] getNet]
}

set dbu [$block getDbUnitsPerMicron]
foreach {sram old_net} $srams {
  set target $old_net
  set net [read_clock_net $sram]
  if {$net != "NULL" && [gate_clock_net $net] != "NULL"} {
    set net [gate_clock_net $net]
  }
  while {$net != "NULL" && [llength [$net getITerms]] > $cts_cluster_size} {
    set driver [driver_of $net]
    set net [expr {$driver == "NULL" ? "NULL" : [input_net_of $driver]}]
  }
  if {$net != "NULL"} {
    set target $net
  }
  set clock_pin [$sram findITerm $sram_clock_pin]
  $clock_pin connect $target
  set box [$clock_pin getBBox]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$sram getName]/$sram_clock_pin] \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name [$sram getName]_clock
  puts "cts: [$sram getName] clocked from [$target getName]"
}
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival, which needs the tree.
set ::clock_tree_built 1
source flow/shift_scenes.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(LAYOUT_HOLD_OPTIONS)
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage $::env(LAYOUT_DIR)/4_cts.rpt
source flow/check_supply.tcl
write_db $::env(LAYOUT_DIR)/4_cts.odb
write_def $::env(LAYOUT_DIR)/4_cts.def
