source flow/read_views.tcl
read_db $::env(LAYOUT_DIR)/1_floorplan.odb

# SCAN FLOPS
# SCD is put on the flop's own D net until the chains are stitched, so the flop
# loads the same value whatever scan_en does, and no tie net with thousands of
# loads pulls on the first global placement. The first stage of a synchronizer
# stays a plain flop and joins no chain.
set block [ord::get_db_block]
set db [ord::get_db]
source flow/scan_masters.tcl

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  error "scan swap: the design has no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} {
    continue
  }
  if {[regexp $first_stage $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster [dict get $scan_masters $master_name]]
  if {$scan_master == "NULL"} {
    error "scan swap: no library cell [dict get $scan_masters $master_name]"
  }

  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  set data ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    [$scan_inst findITerm $pin] connect $net
    if {$pin == "D"} {
      set data $net
    }
  }
  if {$data == ""} {
    error "scan swap: $name has no D net"
  }
  [$scan_inst findITerm SCD] connect $data
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Gates inferred by synthesis come with SCE tied low. Each gate is found by its
# GCLK pin and its SCE moved to scan_en, so that every gate is held open while
# the chains shift.
set gates 0
set retied 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] == "NULL"} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SCE]
  if {$test_enable == "NULL"} {
    error "scan swap: clock gate [$inst getName] has no SCE pin"
  }
  if {[$test_enable getNet] != $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
  }
}
puts "scan swap: $gates clock gates, SCE of $retied moved to scan_en"

# Every synchronizer has its first stage, so none found means the names changed.
if {![llength $kept]} {
  error "scan swap: no synchronizer first stage found by the name sync_q1"
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept plain"
foreach name [lsort $kept] {
  puts "scan swap: kept $name"
}

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_scan.def
