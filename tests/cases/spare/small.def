VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 37800 ) ;
ROW ROW_0 CoreSite 0 0 N DO 825 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 825 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 825 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 825 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 825 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 825 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 825 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 825 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 825 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 825 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - spare_g000_nand0 sg13g2_nand2_1 + FIXED ( 0 0 ) N ;
    - spare_g000_inv0 sg13g2_inv_1 + FIXED ( 1920 0 ) N ;
    - spare_g001_nand0 sg13g2_nand2_1 + FIXED ( 200160 15120 ) N ;
    - spare_g002_nand0 sg13g2_nand2_1 + FIXED ( 300960 0 ) N ;
    - spare_g002_inv0 sg13g2_inv_1 + FIXED ( 302880 0 ) N ;
    - u_block case_block + FIXED ( 141920 22680 ) N + HALO 1440 3780 1440 0 ;
    - u_logic sg13g2_nand2_1 + PLACED ( 50880 7560 ) N ;
END COMPONENTS
BLOCKAGES 3 ;
    - LAYER Metal1 RECT ( 0 0 ) ( 10000 3780 ) ;
    - PLACEMENT RECT ( 380000 0 ) ( 396000 37800 ) ;
    - PLACEMENT + SOFT RECT ( 0 30240 ) ( 396000 37800 ) ;
END BLOCKAGES
NETS 2 ;
    - spare_g000_lo ( spare_g000_nand0 A ) ( spare_g000_nand0 B ) ( spare_g000_inv0 A ) ;
    - spare_g002_lo ( spare_g002_nand0 A ) ( spare_g002_nand0 B ) ( spare_g002_inv0 A ) ;
END NETS
END DESIGN
