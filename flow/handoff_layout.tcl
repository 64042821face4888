source flow/read_views.tcl
source $::env(LAYOUT_SETTINGS)
read_db $::env(LAYOUT_DIR)/final.odb
set design $::env(LAYOUT_DESIGN)
set folder $::env(HANDOFF_DIR)

# LAYOUT VIEW
# Every layer in use is closed over the bounding box here. The outline and the
# obstructions are cut to the die afterwards.
write_abstract_lef -bloat_occupied_layers $folder/$design.raw.lef

# NETLISTS
# Fill cells have no pins but their supplies, so both netlists leave them out.
write_verilog -remove_cells $fill_cells $folder/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $folder/$design.pg.v
