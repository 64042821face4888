# FLOORPLAN
set row_site CoreSite
set core_margin {3.78 3.78 4.80 4.80}  ;# bottom top left right, also along the notch
set partition_master pbl_stream
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set channel 30.0               ;# between partitions, wires and repeaters only
set band_west 40.32            ;# input registers
set band_south 30.24           ;# output registers
set band_north 15.12
set band_notch 80.16           ;# east edges of u_stream0 and u_stream1, their exchange registers
# The band between u_stream2 and u_stream3 carries their 165 facing pins
# north and south. After the router's reserves the vertical layers give about
# 2.76 tracks a micron (Metal2 0.73, Metal4 1.77, TopMetal1 0.26), so 60 um
# would be full. The band is sized for 80% of that.
set band_pair 74.88            ;# exchange registers of u_stream2 and u_stream3
set band_east_least 40.0
set partition_halo 1.0
set sram_halo 5.0
set sram_halo_pins 10.0
set row_cut_halo 1.0

# PINS
set side_pin_layer Metal3
set edge_pin_layer Metal4
set pin_pitch 3.36
set clock_pin_clearance 20.0   ;# clk_smp from the ends of its notch edge
set notch_pin_inset 0.5        ;# clk_smp shape clear of the notch
set pins_north {rst_smp_n rst_ring_n clk_ring ring_in_valid ring_in_data* ring_ts_reset ring_out_valid ring_out_data*}
set pins_east {scan_en scan_mode scan_in* scan_out*}

# POWER
# The partitions' supply pins on TopMetal1 are joined from the TopMetal2 straps.
# The SRAM's upright Metal4 supply pins are crossed by Metal5 straps.
set rail_width 0.44
set supply_pin_layers {TopMetal2}
set core_straps {
  TopMetal1 2.20 75.60 13.60
  TopMetal2 2.20 75.60 13.60
}
set core_connects {Metal1 TopMetal1 TopMetal1 TopMetal2}
set macro_grid_halo 0
set grid_keepout_masters {pbl_stream}
set grid_keepout_layers {TopMetal1}
set macro_straps {
  pbl_stream - 0 0 0
  RM_IHPSG13_1P_256x64_c2_bm_bist Metal5 2.00 12.00 4.00
}
set macro_connects {
  pbl_stream TopMetal1 TopMetal2
  RM_IHPSG13_1P_256x64_c2_bm_bist Metal4 Metal5
  RM_IHPSG13_1P_256x64_c2_bm_bist Metal5 TopMetal1
}

# SPARE CELLS
# Groups stand on a diamond lattice of radius spare_pitch where the rows allow
# (none at the top, whose rows are bands), and a sweep adds one for each site
# left beyond spare_reach. The reach is the 200 um bar less a group's own
# extent from its anchor, up to 25 um in a block of rows and 43 um in a band
# of three rows.
set spare_mix {sg13g2_sdfrbpq_1 2 sg13g2_inv_1 2 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1}
set spare_pitch 0.0
set spare_reach 160.0
set spare_snap 40.0            ;# farthest move of a lattice point onto a free site
set spare_span 20.16           ;# row length of one group
set spare_region_groups 10      ;# groups under one region gate, 1 for a gate per group on the free clock

# PLACEMENT
# The partitions tie their scan outputs low until the chains are stitched, so
# the top's scan outputs have no timed path before that.
# In func mode a spare register's gate is closed by its tie cell and by
# scan_en's case, so its scan input has no capture clock. Shift mode times it.
set unconstrained_allowed {scan_out* spare_g*_reg*/SCD}
set place_density 0.60
# Final setup scatters by 0.1 to 0.4 ns with placement alone, and paths above
# a small margin are never repaired. Repair works toward the release's bar
# of +1.18 ns at func slow with some 70 ps in hand (runs/spares.rst).
set setup_margin 1.25
# The top's bands spread the scan_en tree's leaves, and one ran 1.7 mm of
# wire (4.3 ns at slow against 2.5 ns, signoff-all-11), so the tree is
# repaired for slew at placement and again on the global routes, where the
# diodes at the partitions' inputs load it (3.0 ns at slow, q-top-2).
set scan_en_repair 1
set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# CLOCK TREE
# clk_smp enters on the notch edge, and the tree is balanced to the
# partitions' clock-pin latencies from their timing views.
set cts_cluster_size 8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set hold_margin 0.10
set clock_gate_master sg13g2_slgcp_1
set clock_gate_clock_pin CLK
set gate_span_um 300.0        ;# largest side of one clock gate's registers
set gate_group_min 4          ;# registers per gate copy, at least
# Sign-off holds register clock pins to 150 ps at typical. We hold every pin
# of the tree to it at typical and fast, and at slow to 200 ps, which is 150 ps
# times the tree's own slow-to-typical slew ratio of 1.36.
set clock_slew_limit {slow 0.200 typ 0.150 fast 0.150}
set register_clock_pin CLK
set sram_clock_pin A_CLK
set sram_read_pin {A_DOUT[0]}
set sram_clock_buffer sg13g2_buf_8

# ROUTING
# Metal1 carries only the cells' pins and rails.
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set route_overflow_limit 10   ;# tracks over the adjusted capacity, whole die
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The partitions' placed abstract, which the floorplan holds, has no antenna
# values, so their inputs get a diode each before global routing.
set diode_blocks {pbl_stream}

# ECO
set eco_setup_margin 1.23
