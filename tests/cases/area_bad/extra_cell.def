VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - _10_ sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - u_unit\/q_reg$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 6720 3780 ) N ;
    - rebuffer1 sg13g2_buf_2 + PLACED ( 30000 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 40000 3780 ) N ;
    - rebuffer2 sg13g2_buf_2 + PLACED ( 32000 3780 ) N ;
END COMPONENTS
END DESIGN
