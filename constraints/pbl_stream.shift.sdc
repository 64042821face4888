# CLOCKS
# Both clocks shift at 25 MHz.
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.26 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# MODE
# In shift mode every clock gate is forced open and the internal resets are held off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# A free spare gate has GATE on its group's tie-low net, and the timer does
# not read from the gate's state table that SCE opens it, so it would leave
# every spare register without a clock. Free spare gates are held open here,
# as SCE holds them. A gate that a fix uses has left the tie net and is timed
# by its enable. The nets are matched through the hierarchy, so that flat
# timing of the top holds the partitions' spare gates open too.
# A synthesized netlist has no spares yet.
set spare_tie_nets [get_nets -quiet -hierarchical spare_g*_lo*]
if {[llength $spare_tie_nets]} {
  set_case_analysis 1 [get_pins -of_objects $spare_tie_nets -filter "direction == input && name == GATE"]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set smp [at_mean_arrival clk_smp]
set ring [at_mean_arrival clk_ring]

# PORT BUDGETS
# Functional ports keep their functional budgets (see pbl_stream.func.sdc). The chains
# run from pin to pin, so a scan port splits the 40 ns period by the same rule: 12 ns
# inside and 27 ns outside.

# SAMPLE-DOMAIN PORTS
set smp_inputs [get_ports {in_i[*] in_q[*] xw_in_* amap_*}]
set smp_outputs [get_ports {out_* xw_out_* rec_*}]
set_input_delay {*}$smp -max 5.8 $smp_inputs
set_input_delay {*}$smp -min 0.0 $smp_inputs
set_output_delay {*}$smp -max 5.8 $smp_outputs
set_output_delay {*}$smp -min 0.0 $smp_outputs

# RING PORTS
set_input_delay {*}$ring -max 27.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 27.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# RESETS
set_input_delay {*}$smp -max 3.4 [get_ports rst_smp_n]
set_input_delay {*}$smp -min 0.0 [get_ports rst_smp_n]
set_input_delay {*}$ring -max 20.0 [get_ports rst_ring_n]
set_input_delay {*}$ring -min 0.0 [get_ports rst_ring_n]

# STRAP
# cfg_node_id is tied to a constant for each instance in the top and never changes
# while the clocks run. It is bounded like an asynchronous input, and hold is not
# checked because it has no launching edge.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports cfg_node_id[*]]
set_false_path -hold -from [get_ports cfg_node_id[*]]

# TEST
set_input_delay {*}$smp -max 27.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$smp -min 0.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$ring -max 27.0 [get_ports scan_in[3]]
set_input_delay {*}$ring -min 0.0 [get_ports scan_in[3]]
set_output_delay {*}$smp -max 27.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$smp -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$ring -max 27.0 [get_ports scan_out[3]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[3]]

# CLOCK DOMAIN CROSSINGS
# No chain mixes the clocks, so the functional crossings keep their bound of one
# clk_smp period without clock latency, and hold between the asynchronous clocks
# is not checked.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
