source flow/read_views.tcl
source $::env(LAYOUT_SETTINGS)
read_db $::env(LAYOUT_CASE_DB)
source flow/read_constraints.tcl
