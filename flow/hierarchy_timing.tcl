# INPUTS
set view $::env(HIER_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stream_instances {u_stream0 u_stream1 u_stream2 u_stream3}

switch $view {
  flat { set inputs {FLAT_TOP_NETLIST FLAT_STREAM_NETLIST FLAT_TOP_SPEF FLAT_STREAM_SPEF FLAT_SDC} }
  partition { set inputs {FLAT_STREAM_NETLIST FLAT_STREAM_SPEF FLAT_SDC} }
  abstract { set inputs {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC} }
  default { error "hierarchy timing: unknown view $view" }
}
foreach name $inputs {
  if {![file readable $::env($name)]} {
    error "hierarchy timing: $::env($name) is missing"
  }
}
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    error "hierarchy timing: $lib is missing"
  }
}

# DESIGN OF ONE CORNER
# The flat view links pbl_stream from its routed netlist and the abstract view
# from its Liberty view, so FLAT_LIBS must hold that view only in the latter.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
switch $view {
  flat {
    read_verilog $::env(FLAT_STREAM_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design pbl_top
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $stream_instances {
      read_spef -path $instance $::env(FLAT_STREAM_SPEF)
    }
  }
  partition {
    read_verilog $::env(FLAT_STREAM_NETLIST)
    link_design pbl_stream
    read_spef $::env(FLAT_STREAM_SPEF)
  }
  abstract {
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design pbl_top
    read_spef $::env(FLAT_TOP_SPEF)
  }
}

if {$view ne "partition"} {
  foreach instance $stream_instances {
    set cell [get_cells $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "pbl_stream"} {
      error "hierarchy timing: $instance is not an instance of pbl_stream"
    }
    set leaf [expr {[get_property $cell is_hierarchical] ? 0 : 1}]
    if {$leaf != ($view eq "abstract")} {
      error "hierarchy timing: $instance is linked [expr {$leaf ? {to a Liberty view} : {to a netlist}}] in the $view view"
    }
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
set unannotated_max $::env(FLAT_UNANNOTATED_MAX)
source flow/annotation.tcl
lassign [unannotated_drivers] unannotated open_spares partial
puts "hierarchy timing: $unannotated drivers without parasitics, $open_spares open spare outputs"
if {$unannotated + $partial > $unannotated_max} {
  error "hierarchy timing: [expr {$unannotated + $partial}] drivers lack parasitics, more than $unannotated_max"
}

proc level_of {name} {
  if {[regexp {^(u_stream[0-3])/} $name -> instance]} {
    return $instance
  }
  return top
}

# LAUNCH POINTS
# Only paths launched by a clock inside the design are kept, because a path
# from an input port of the partition alone stands for the top's share of a
# boundary path and has no flat counterpart. Macro clock pins (SRAMs, and the
# partition in the abstract view) are not registers to the timer. The points
# are grouped by level, and each group is searched alone, so that a worse path
# from another level cannot hide an endpoint's own internal path.
set launch [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend launch [level_of [get_full_name $pin]] $pin
}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  set ref [get_property $instance ref_name]
  if {![string match RM_IHPSG13_* $ref] && $ref ne "pbl_stream"} {
    continue
  }
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      dict lappend launch [level_of [get_full_name $pin]] $pin
    }
  }
}

# PATHS
# One path a check, the worst, for every endpoint and launching level. A path
# that crosses a partition port is named by the first pin inside the partition
# it enters, or the last pin inside the one it leaves.
set channel [open $::env(HIER_TABLE) w]
puts $channel "view\t$view\t$mode\t$corner"
foreach side {max min} {
  set counts [dict create internal 0 boundary 0 top 0 port 0]
  dict for {level points} $launch {
    set ends [find_timing_paths -path_delay $side -from $points -group_path_count 100000000 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "hierarchy timing: no $side path from $level is timed"
    }
    foreach end $ends {
      set endpin [sta::PathEnd_pin $end]
      set endpoint [get_full_name $endpin]
      set slack [format %.4f [get_property $end slack]]
      set role [sta::PathEnd_check_role $end]
      set start [get_full_name [get_property $end startpoint]]
      set from [level_of $start]
      set to [level_of $endpoint]
      if {$view eq "partition"} {
        if {[$endpin is_top_level_port]} {
          dict incr counts port
          continue
        }
        puts $channel "internal\t$side\tpbl_stream\t$endpoint\t$role\t$slack"
        dict incr counts internal
        continue
      }
      if {$from eq $to && $from ne "top" && $view eq "flat"} {
        puts $channel "internal\t$side\t$from\t[string range $endpoint [string length $from/] end]\t$role\t$slack"
        dict incr counts internal
        continue
      }
      if {$from eq "top" && $to eq "top"} {
        dict incr counts top
        continue
      }

      # Port budgets count from the mean clock arrival at the registers, which
      # differs between the views, so paths to the top's ports are left to the
      # top's own sign-off.
      if {[$endpin is_top_level_port]} {
        dict incr counts port
        continue
      }

      # The path's pins run from the endpoint back through the launching clock.
      set pins [lreverse [lmap pin [[sta::PathEnd_path $end] pins] { get_full_name $pin }]]
      set pins [lrange $pins [lsearch -exact $pins $start] end]
      if {$from ne "top"} {
        set last [lindex [lsearch -all -inline -glob $pins $from/*] end]
        puts $channel "leaves\t$side\t$from\t[string range $last [string length $from/] end]\t$role\t$slack\t$endpoint"
      }
      if {$to ne "top"} {
        set first [lindex [lsearch -all -inline -glob $pins $to/*] 0]
        puts $channel "enters\t$side\t$to\t[string range $first [string length $to/] end]\t$role\t$slack\t$endpoint"
      }
      dict incr counts boundary
    }
  }
  puts $channel "count\t$side\t[join [dict values $counts] \t]"
}

# PORT MAP
# The first pins inside each port, by which flat paths are named. The routed
# netlist names every port's net after the port.
if {$view eq "partition"} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [sta::pin_direction [sta::find_pin $name]]
    if {$direction ni {input output}} {
      continue
    }
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      error "hierarchy timing: port $name has no net of its name"
    }
    foreach pin [get_pins -of_objects $net] {
      if {[sta::pin_direction $pin] eq $direction} {
        puts $channel "port\t$name\t$direction\t[get_full_name $pin]"
      }
    }
  }
}
puts $channel "end"
close $channel
puts "hierarchy timing: $view $mode $corner written"
