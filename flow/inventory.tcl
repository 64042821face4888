source flow/read_views.tcl
source $::env(LAYOUT_SETTINGS)
read_verilog $::env(LAYOUT_NETLIST)
link_design $::env(LAYOUT_DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# CELLS AND MACROS
# Flops count with the area of their scan twins, which they have from the
# first placement on, so the outline follows the placed netlist.
source flow/scan_masters.tcl
set db [ord::get_db]
set cell_count 0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_masters [$master getName]] && ![regexp $first_stage [$inst getName]]} {
    set master [$db findMaster [dict get $scan_masters [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    continue
  }

  # Pins are kept for hardened blocks only; an SRAM has hundreds on one edge.
  set pins {}
  if {[lsearch -exact $view_blocks [$master getName]] >= 0} {
    foreach mterm [$master getMTerms] {
      set box [[lindex [$mterm getMPins] 0] getBBox]
      lappend pins "[quoted [$mterm getName]]: \[[microns [$box xCenter]], [microns [$box yCenter]]\]"
    }
  }
  lappend macros "{\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]],\
    \"width\": [microns [$master getWidth]], \"height\": [microns [$master getHeight]],\
    \"pins\": {[join $pins {, }]}}"
}

# PORTS
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports "{\"name\": [quoted [$bterm getName]], \"direction\": [quoted [$bterm getIoType]]}"
}

# ROW SITE
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $row_site]
  if {$found != "" && $found != "NULL"} {
    set site $found
  }
}
if {$site == ""} {
  error "inventory: no site $row_site in the libraries"
}

set out [open $::env(LAYOUT_INVENTORY) w]
puts $out "{"
puts $out "  \"design\": [quoted [$block getName]],"
puts $out "  \"site\": {\"name\": [quoted [$site getName]], \"width\": [microns [$site getWidth]], \"height\": [microns [$site getHeight]]},"
puts $out "  \"cells\": {\"count\": $cell_count, \"area\": [format %.3f $cell_area]},"
puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $out "  \"ports\": \[\n    [join $ports ",\n    "]\n  \]"
puts $out "}"
close $out
puts "inventory: $cell_count cells, [format %.0f $cell_area] um2, [llength $macros] macros, [llength $ports] ports"
