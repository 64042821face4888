# CLOCKS
create_clock -name clk_smp -period 8.695 [get_ports clk_smp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.26 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# MODE
# Functional mode holds both test controls low, so the chains are idle and the
# clock gates and resets act on their own.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# A path between the levels is one register, a top wire and one register, since every
# partition port but clocks, resets, strap and test is registered next to its pin. Each
# level keeps 30% of the period between its register and its pin, which is 2.6 ns of
# clk_smp and 12 ns of clk_ring. A pin therefore sees 8.695 - 0.26 - 2.6 = 5.8 ns
# outside (the other level's 2.6 ns plus 3.2 ns of top wire), and 40 - 1.0 - 12 = 27 ns
# on the ring (15 ns of top wire). Minimum delays are zero, as at the top's ports.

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
# The resets come from the synchronizers in the top and fan out to every register
# here, so the partition keeps 5.0 ns of clk_smp and 19 ns of clk_ring for its tree.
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
set_input_delay {*}$smp -max 5.8 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$smp -min 0.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$ring -max 27.0 [get_ports scan_in[3]]
set_input_delay {*}$ring -min 0.0 [get_ports scan_in[3]]
set_output_delay {*}$smp -max 5.8 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$smp -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$ring -max 27.0 [get_ports scan_out[3]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[3]]

# CLOCK DOMAIN CROSSINGS
# Between clk_smp and clk_ring only two-flop synchronizers and data held by a
# handshake cross. Each crossing is bounded by one period of the faster clock,
# without clock latency, so a synchronized request never overtakes its data.
# Hold has no meaning between the asynchronous clocks.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
