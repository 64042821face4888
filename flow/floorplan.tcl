source flow/read_views.tcl
source $::env(LAYOUT_SETTINGS)
read_verilog $::env(LAYOUT_NETLIST)
link_design $::env(LAYOUT_DESIGN)

# OUTLINE
source $::env(LAYOUT_DIR)/outline.tcl

# TRACKS
# Metal1 to Metal5 take the cells' own grid, 0.48 um across and 0.42 um up.
# The platform's tracks miss it, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 3.28 -y_pitch 3.28 -x_offset 1.64 -y_offset 1.64
make_tracks TopMetal2 -x_pitch 4.00 -y_pitch 4.00 -x_offset 2.00 -y_offset 2.00

# MACROS, KEEP-OUTS AND PINS
source $::env(LAYOUT_DIR)/plan.tcl

# MACROS FIXED
# A macro must lie inside the core, on the manufacturing grid, and clear of
# every other macro.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "floorplan: [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        error "floorplan: [$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
}
cut_rows -halo_width_x $row_cut_halo -halo_width_y $row_cut_halo

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
