VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 26 ;
    - r0 sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - g1 sg13g2_nand2_1 + PLACED ( 20000 10000 ) N ;
    - r1 sg13g2_sdfrbpq_1 + PLACED ( 30000 10000 ) N ;
    - g2 sg13g2_buf_1 + PLACED ( 40000 10000 ) N ;
    - g3 sg13g2_buf_1 + PLACED ( 90000 10000 ) N ;
    - spare_g000_reg0 sg13g2_sdfrbpq_1 + FIXED ( 30000 30000 ) N ;
    - spare_g000_reg1 sg13g2_sdfrbpq_1 + FIXED ( 32000 30000 ) N ;
    - spare_g000_gate0 sg13g2_slgcp_1 + FIXED ( 34000 30000 ) N ;
    - spare_g000_gate1 sg13g2_slgcp_1 + FIXED ( 36000 30000 ) N ;
    - spare_g000_nand0 sg13g2_nand2_1 + FIXED ( 38000 30000 ) N ;
    - spare_g000_nor0 sg13g2_nor2_1 + FIXED ( 40000 30000 ) N ;
    - spare_g000_inv0 sg13g2_inv_1 + FIXED ( 42000 30000 ) N ;
    - spare_g000_mux0 sg13g2_mux2_1 + FIXED ( 44000 30000 ) N ;
    - spare_g000_buf0 sg13g2_buf_4 + FIXED ( 46000 30000 ) N ;
    - spare_g000_tielo0 sg13g2_tielo + FIXED ( 48000 30000 ) N ;
    - spare_g000_tiehi0 sg13g2_tiehi + FIXED ( 50000 30000 ) N ;
    - spare_g001_reg0 sg13g2_sdfrbpq_1 + FIXED ( 70000 30000 ) N ;
    - spare_g001_reg1 sg13g2_sdfrbpq_1 + FIXED ( 72000 30000 ) N ;
    - spare_g001_gate0 sg13g2_slgcp_1 + FIXED ( 74000 30000 ) N ;
    - spare_g001_nand0 sg13g2_nand2_1 + FIXED ( 76000 30000 ) N ;
    - spare_g001_nor0 sg13g2_nor2_1 + FIXED ( 78000 30000 ) N ;
    - spare_g001_inv0 sg13g2_inv_1 + FIXED ( 80000 30000 ) N ;
    - spare_g001_mux0 sg13g2_mux2_1 + FIXED ( 82000 30000 ) N ;
    - spare_g001_buf0 sg13g2_buf_4 + FIXED ( 84000 30000 ) N ;
    - spare_g001_tielo0 sg13g2_tielo + FIXED ( 86000 30000 ) N ;
    - spare_g001_tiehi0 sg13g2_tiehi + FIXED ( 88000 30000 ) N ;
END COMPONENTS
END DESIGN
