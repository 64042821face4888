source flow/read_corners.tcl
source $::env(LAYOUT_SETTINGS)
source flow/report_stage.tcl
source flow/extract.tcl
read_db $::env(LAYOUT_FINISH_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)

# FILL
# Plain fill cells only, because the kit's decap cells break Metal1 spacing.
filler_placement $fill_cells
check_placement
source flow/check_supply.tcl

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog -remove_cells $fill_cells $::env(LAYOUT_DIR)/final.v

# EXTRACTED TIMING
foreach corner {slow typ fast} {
  extract_corner $corner $::env(LAYOUT_DIR)/final_$corner.spef
}
foreach corner $layout_corners {
  read_spef -corner $corner $::env(LAYOUT_DIR)/final_$corner.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read. They are read again on the
# extracted wires, as sign-off reads them.
read_sdc $::env(LAYOUT_SDC)
report_stage $::env(LAYOUT_DIR)/6_final.rpt $::env(LAYOUT_DIR)/6_final_endpoints.tsv
set antennas [check_antennas]
set file [open $::env(LAYOUT_DIR)/6_final.rpt a]
puts $file "antenna violations $antennas"
close $file
