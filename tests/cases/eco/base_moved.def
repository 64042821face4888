VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbl_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
COMPONENTS 6 ;
    - u_core.state_reg sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - u_core.sum_gate sg13g2_nand2_2 + PLACED ( 12480 3780 ) N ;
    - u_core.sum_inv sg13g2_inv_1 + PLACED ( 14400 3780 ) N ;
    - u_core.count_reg sg13g2_dfrbpq_1 + PLACED ( 5280 7560 ) FS ;
    - u_core.flag_reg sg13g2_dfrbpq_1 + PLACED ( 16320 7560 ) N ;
    - u_core.spare_nand sg13g2_nand2_1 + SOURCE DIST + PLACED ( 24960 11340 ) N ;
END COMPONENTS
END DESIGN
