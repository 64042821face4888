proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# The first Liberty file sets the units, so the standard cells come before the macros.
read_liberty -dont_use [setting SYNTH_DONT_USE] [setting SYNTH_LIBERTY]
read_lef [setting SYNTH_LEF]

# DESIGN RULES
# Registers keep their names and stay even where constant or equal from reset, so that
# the sign-off RTL comparison and eqcheck pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set boxes {}
foreach module [setting SYNTH_BLACKBOXES none] {
    if {$module ne "none"} { lappend boxes -blackbox $module }
}
# The reset ports are named, because synthesis otherwise takes the top's synchronized
# resets for untimed clears and gates no register behind them.
set_reset_inputs [setting SYNTH_RESET_INPUTS]
read_rtl -top $top {*}$boxes {*}[setting SYNTH_SOURCES]
link_design $top

# CLOCK GATES
# Instantiated gates stay as written, also one whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == [setting SYNTH_CLOCK_GATE]"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth.tcl: [llength $gates] instantiated clock gates kept"

# Registers with a load enable get an inferred gate of the same kit cell, whose SCE the
# scan swap ties to scan_en. Registers already behind a pbl_cg gate get no second gate in
# series (-not_behind_gates), which would only deepen their clock tree. -auto is not used,
# because it gates nothing where registers are kept with their enable cells.
set_clock_gating -cells [setting SYNTH_CLOCK_GATE] -not_behind_gates

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# The equivalence check needs the gating hints beside the stages.
write_hints $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt

# SUMMARY
# Hardened blocks are counted apart, with or without a timing view.
set block_names [lsearch -all -inline -not [setting SYNTH_BLACKBOXES none] none]
set cells [get_cells *]
set macros 0
set blocks 0
set area 0.0
set macro_area 0.0
foreach cell $cells {
    if {[get_property $cell ref_name] in $block_names} {
        incr blocks
        continue
    }
    set cell_area [get_property $cell area]
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
    }
}
set registers 0
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro] && [get_property $cell ref_name] ni $block_names} { incr registers }
}
set aside [get_cells -filter {ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_tie*} *]

set summary [open $out/summary.rpt w]
puts $summary "level $top"
puts $summary "cells [llength $cells]"
puts $summary "blocks $blocks"
puts $summary "macros $macros"
puts $summary "standard cells [expr {[llength $cells] - $macros - $blocks}]"
puts $summary "buffers and ties [llength $aside]"
puts $summary "registers $registers"
puts $summary "area without blocks [format %.1f $area]"
puts $summary "macro area [format %.1f $macro_area]"
close $summary

write_netlist $out/synth.v.partial
file rename -force $out/synth.v.partial $out/synth.v
