source flow/read_views.tcl
read_db $::env(LAYOUT_DIR)/final.odb
set design $::env(LAYOUT_DESIGN)
set spef $::env(HANDOFF_SPEF)

# EXTRACTION
source flow/extract.tcl
extract_corner $corner $spef
read_spef $spef

# TIMING MODEL
# One corner a session, so that no other corner's delays reach this one, and
# constraints without driving cells, whose delay would enter every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
