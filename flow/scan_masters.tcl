# SCAN EQUIVALENTS
# Each flop of the synthesized netlist and its scan twin. The first stage of a
# synchronizer keeps its plain flop.
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set first_stage {(^|[./])sync_q1(\\?\[[0-9]+\\?\])?(\$|$)}
