source flow/read_views.tcl
source $::env(LAYOUT_SETTINGS)
read_db $::env(LAYOUT_DIR)/3_place.odb

# TIMING VIEW
# One corner a session: with several corners loaded, every view would carry
# the slow corner's clock-to-output.
read_sdc $::env(LAYOUT_VIEW_SDC)
source $::env(LAYOUT_RC)
estimate_parasitics -placement
set design $::env(LAYOUT_DESIGN)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(LAYOUT_ABSTRACT)/${design}_$corner.lib

# LAYOUT VIEW
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_ABSTRACT)/$design.raw.lef
}
