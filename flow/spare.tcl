source $::env(LAYOUT_DIR)/spare_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
# Each group's inputs are tied through its own tie cells and its outputs are
# left open. Each register's SCD pin loops to its own Q until the scan stitch.
set created {}
foreach cell $spare_cells {
  lassign $cell name master_name x y orient connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "spare: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  foreach {pin net_name} $connections {
    if {[string index $net_name 0] == "@"} {
      set port [$block findBTerm [string range $net_name 1 end]]
      if {$port == "NULL" || [$port getNet] == "NULL"} {
        error "spare: no net on port [string range $net_name 1 end]"
      }
      set net [$port getNet]
    } else {
      set net [$block findNet $net_name]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    }
    [$inst findITerm $pin] connect $net
  }
  lappend created $inst
}
global_connect

# Registers and gates stay free of dont_touch, because the scan stitch
# reconnects the registers' SCD pins and the scan_en tree the SCE pins of both.
# The clock tree stage holds the gates. The registers' Q nets are the chain's
# links, and the gates' clock nets stay free for the tree's buffers.
set kept 0
foreach inst $created {
  if {[[$inst getMaster] findMTerm CLK] == "NULL"} {
    set_dont_touch [get_cells [$inst getName]]
    incr kept
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^spare_g[0-9]+_(lo|hi)[0-9]+$} $name]} {
    set_dont_touch [get_nets $name]
  } elseif {[regexp {^spare_g[0-9]+_(gclk|rclk)$} $name]} {
    $net setSigType CLOCK
  }
}
puts "spare: [llength $created] cells placed, $kept held by dont_touch"
