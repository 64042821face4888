VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - _00001_ sg13g2_nand2_1 + PLACED ( 1000 1000 ) N ;
    - u_reg\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 2000 1000 ) N ;
    - rebuffer1 sg13g2_buf_1 + PLACED ( 8000 1000 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 10000 1000 ) N ;
    - spare_g000_reg0 sg13g2_sdfrbpq_1 + FIXED ( 14000 1000 ) N ;
    - spare_g000_nand0 sg13g2_nand2_1 + FIXED ( 14000 4780 ) N ;
    - spare_g000_buf0 sg13g2_buf_4 + FIXED ( 16000 4780 ) N ;
    - spare_g000_tielo0 sg13g2_tielo + FIXED ( 18000 4780 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - a ( PIN a ) ( _00001_ A ) ( _00001_ B ) ;
    - n1 ( _00001_ Y ) ( rebuffer1 A ) ;
    - n2 ( rebuffer1 X ) ( hold2 A ) ;
    - n3 ( hold2 X ) ;
    - spare_g000_lo ( spare_g000_tielo0 L_LO ) ( spare_g000_reg0 D ) ( spare_g000_nand0 A ) ( spare_g000_nand0 B ) ( spare_g000_buf0 A ) ;
END NETS
END DESIGN
