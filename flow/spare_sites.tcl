source $::env(LAYOUT_SETTINGS)
read_db $::env(LAYOUT_DIR)/2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_DIR)/spare_sites.json w]

proc box_um {box} {
  set dbu $::dbu
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ROWS
set items {}
foreach row [$block getRows] {
  lappend items "[string range [box_um [$row getBBox]] 0 end-1], \"[$row getOrient]\"\]"
}
set site [[lindex [$block getRows] 0] getSite]
puts $out "{\"site\": \[[expr {[$site getWidth] / double($dbu)}], [expr {[$site getHeight] / double($dbu)}]\],"
puts $out "\"rows\": \[[join $items {, }]\],"

# BLOCKAGES
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_um [$blockage getBBox]]
  } else {
    lappend hard [box_um [$blockage getBBox]]
  }
}
puts $out "\"hard\": \[[join $hard {, }]\],"
puts $out "\"soft\": \[[join $soft {, }]\],"

# CELLS ALREADY PLACED
# Macros with their halos, and any fixed cell of the floorplan or power grid.
set fixed {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set halo [$inst getHalo]
  if {$halo != "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  lappend fixed [format {[%.3f, %.3f, %.3f, %.3f]} [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts $out "\"fixed\": \[[join $fixed {, }]\],"

# PORTS
set ports {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  lappend ports [format {"%s": [%.3f, %.3f]} [$bterm getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts $out "\"ports\": {[join $ports {, }]},"

# MASTERS
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![string match sg13g2_* [$master getName]]} {
      continue
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend pins "\"[$mterm getName]\": \"[$mterm getIoType]\""
      }
    }
    lappend masters [format {"%s": {"width": %.3f, "pins": {%s}}} [$master getName] \
      [expr {[$master getWidth] / double($dbu)}] [join $pins {, }]]
  }
}
puts $out "\"masters\": {[join $masters {, }]},"
puts $out "\"die\": [box_um [$block getDieArea]], \"core\": [box_um [$block getCoreArea]]}"
close $out
