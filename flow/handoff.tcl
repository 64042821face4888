source flow/read_views.tcl
source $::env(LAYOUT_SETTINGS)
source flow/extract.tcl
read_db $::env(LAYOUT_DIR)/final.odb

# TIMING VIEW OF THE ROUTED BLOCK
# One corner a session, from extracted wires and constraints without driving
# cells. With several corners loaded, every view would carry the slow
# corner's clock-to-output.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_VIEW_SDC)
source $::env(LAYOUT_RC)
extract_corner $corner $::env(LAYOUT_HANDOFF)/$corner.spef
read_spef $::env(LAYOUT_HANDOFF)/$corner.spef
set design $::env(LAYOUT_DESIGN)
set folder $::env(LAYOUT_HANDOFF)
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.raw.lib

# LAYOUT VIEW
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.raw.lef
}
