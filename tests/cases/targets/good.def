VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbl_stream ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1619040 710640 ) ;
COMPONENTS 19 ;
    - u_dly/u_bank0/u_ram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 515520 ) N ;
    - u_dly/u_bank1/u_ram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 829760 515520 ) N ;
    - u_dly/u_bank2/u_ram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 3780 ) FS ;
    - u_dly/u_bank3/u_ram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 829760 3780 ) FS ;
    - u_scan0 sg13g2_sdfrbpq_1 + PLACED ( 400000 300720 ) N ;
    - u_scan1 sg13g2_sdfrbpq_1 + PLACED ( 420000 300720 ) N ;
    - u_scan2 sg13g2_sdfrbpq_1 + PLACED ( 440000 300720 ) N ;
    - u_scan3 sg13g2_sdfrbpq_1 + PLACED ( 460000 300720 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 600000 304500 ) FS ;
    - u_sync.sync_q1$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 480000 300720 ) N ;
    - u_in_buffer sg13g2_buf_1 + PLACED ( 4800 304500 ) FS ;
    - u_in sg13g2_sdfrbpq_1 + PLACED ( 10000 300720 ) N ;
    - u_out sg13g2_sdfrbpq_1 + PLACED ( 1580000 300720 ) N ;
    - u_out_tail sg13g2_buf_1 + PLACED ( 1560000 304500 ) FS ;
    - spare_g000_reg0 sg13g2_sdfrbpq_1 + FIXED ( 800000 300720 ) N ;
    - spare_g000_reg1 sg13g2_sdfrbpq_1 + FIXED ( 800000 304500 ) FS ;
    - spare_g000_tielo0 sg13g2_tielo + FIXED ( 820000 300720 ) N ;
    - spare_g000_tiehi0 sg13g2_tiehi + FIXED ( 822400 300720 ) N ;
    - spare_g000_gate0 sg13g2_slgcp_1 + FIXED ( 824800 300720 ) N ;
END COMPONENTS
PINS 13 ;
    - in_i[0] + NET in_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 300300 ) N ;
    - out_i[0] + NET out_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1618680 300300 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 809280 710280 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 340200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1618680 340200 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 344400 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1618680 344400 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 348600 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1618680 348600 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 352800 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1618680 352800 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 812640 710280 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 357000 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 0 505520 ) ( 794280 710640 ) ;
    - PLACEMENT RECT ( 824760 505520 ) ( 1619040 710640 ) ;
    - PLACEMENT RECT ( 0 0 ) ( 794280 205120 ) ;
    - PLACEMENT RECT ( 824760 0 ) ( 1619040 205120 ) ;
END BLOCKAGES
NETS 22 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_in SCD ) + USE SIGNAL ;
    - in_i[0] ( PIN in_i[0] ) ( u_in_buffer A ) + USE SIGNAL ;
    - in_port ( u_in_buffer X ) ( u_in D ) + USE SIGNAL ;
    - in_sample ( u_in Q ) ( u_scan0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan0 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_scan1 SCD ) + USE SIGNAL ;
    - chain1_middle ( u_scan1 Q ) ( u_out SCD ) + USE SIGNAL ;
    - out_i[0] ( PIN out_i[0] ) ( u_out Q ) ( u_out_tail A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_out_tail X ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_scan2 SCD ) + USE SIGNAL ;
    - chain2_first ( u_scan2 Q ) ( spare_g000_reg0 SCD ) + USE SIGNAL ;
    - spare_g000_reg0_scan_q ( spare_g000_reg0 Q ) ( spare_g000_reg1 SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( spare_g000_reg1 Q ) + USE SIGNAL ;
    - spare_g000_lo ( spare_g000_tielo0 L_LO ) ( spare_g000_reg0 D ) ( spare_g000_reg1 D ) ( spare_g000_gate0 GATE ) + USE SIGNAL ;
    - spare_g000_hi ( spare_g000_tiehi0 L_HI ) ( spare_g000_reg0 RESET_B ) ( spare_g000_reg1 RESET_B ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_scan3 SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_buffer X ) + USE SIGNAL ;
    - chain3_tail ( u_scan3 Q ) ( u_buffer A ) + USE SIGNAL ;
    - clk_smp ( PIN clk_smp ) ( u_scan0 CLK ) ( u_scan1 CLK ) ( u_scan2 CLK ) ( u_in CLK ) ( u_out CLK ) ( spare_g000_gate0 CLK ) + USE SIGNAL ;
    - spare_g000_gclk ( spare_g000_gate0 GCLK ) ( spare_g000_reg0 CLK ) ( spare_g000_reg1 CLK ) + USE SIGNAL ;
    - clk_ring ( PIN clk_ring ) ( u_scan3 CLK ) ( u_sync.sync_q1$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_scan0 SCE ) ( u_scan1 SCE ) ( u_scan2 SCE ) ( u_scan3 SCE ) ( u_in SCE ) ( u_out SCE ) ( spare_g000_reg0 SCE ) ( spare_g000_reg1 SCE ) ( spare_g000_gate0 SCE ) + USE SIGNAL ;
END NETS
END DESIGN
