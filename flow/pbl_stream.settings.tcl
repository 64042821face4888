# FLOORPLAN
set row_site CoreSite
set core_utilization 53.0      ;# cells and banks over the core, at the first placement
set frozen_core {1609.44 1247.4} ;# core width and height, frozen at RTL freeze
set core_margin {3.78 3.78 4.80 4.80}  ;# bottom top left right
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_gap 40.32             ;# between banks 0 and 1, and between 2 and 3
set bank_halo_pins 10.0        ;# keep-out on the band side of a bank
set bank_halo 5.0              ;# keep-out on the gap side
set row_cut_halo 1.0

# PINS
set pin_layer Metal5
set clock_pin_layer Metal4
set pin_pitch 3.36
set pins_west {rst_ring_n ring_in_valid ring_in_data* cfg_node_id* scan_mode scan_en scan_in* amap_valid amap_index* amap_active rst_smp_n in_i* in_q*}
set pins_east {ring_out_valid ring_out_data* scan_out* rec_valid rec_channel* rec_amp* rec_mode* xw_in_valid xw_in_start* xw_in_end* xw_out_valid xw_out_start* xw_out_end* out_valid out_blank out_i* out_q*}
set pins_north {clk_ring clk_smp}

# POWER
# TopMetal1 straps carry the partition's supply pins, which the top joins from
# TopMetal2. Metal5 straps cross the banks' upright Metal4 supply pins.
set rail_width 0.44
set supply_pin_layers {TopMetal1}
set core_straps {TopMetal1 2.20 75.60 13.60}
set core_connects {Metal1 TopMetal1}
set macro_grid_halo 0
set grid_keepout_masters {}
set grid_keepout_layers {}
set macro_straps {RM_IHPSG13_1P_512x64_c2_bm_bist Metal5 2.00 12.00 4.00}
set macro_connects {
  RM_IHPSG13_1P_512x64_c2_bm_bist Metal4 Metal5
  RM_IHPSG13_1P_512x64_c2_bm_bist Metal5 TopMetal1
}

# SPARE CELLS
# Groups stand on a diamond lattice of radius spare_pitch where the rows allow
# (none at the top, whose rows are bands), and a sweep adds one for each site
# left beyond spare_reach. The reach is the 200 um bar less a group's own
# extent from its anchor, up to 25 um in a block of rows and 43 um in a band
# of three rows.
set spare_mix {sg13g2_sdfrbpq_1 2 sg13g2_inv_1 2 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1}
set spare_pitch 160.0
set spare_reach 165.0
set spare_snap 40.0            ;# farthest move of a lattice point onto a free site
set spare_span 20.16           ;# row length of one group
set spare_region_groups 10      ;# groups under one region gate, 1 for a gate per group on the free clock

# PLACEMENT
# In func mode a spare register's gate is closed by its tie cell and by
# scan_en's case, so its scan input has no capture clock. Shift mode times it.
set unconstrained_allowed {spare_g*_reg*/SCD}
set place_density 0.60
# Final setup scatters by 0.1 to 0.4 ns with placement alone, and paths above
# a small margin are never repaired. Repair works toward the release's bar
# of +1.12 ns at func slow with some 70 ps in hand (runs/spares.rst).
set setup_margin 1.20
# The partition's scan_en tree meets the slew limit as built (signoff-all-11),
# and repairing it moved placement and power from 9.66 to 9.94 mW (int-4).
set scan_en_repair 0
set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# CLOCK TREE
# Hold into the SRAMs wants about 0.1 ns in hand after the tree.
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
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set route_overflow_limit 10   ;# tracks over the adjusted capacity, whole die
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_blocks {}

# ECO
# The routed round resizes a stage of any path left under the release's
# setup bar of +1.12 ns, with 50 ps in hand.
set eco_setup_margin 1.17
