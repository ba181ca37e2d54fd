# ----------------------------------------------------------------------------
# utilization_bad.def  Bad case: a core three quarters full
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 37800 ) ;
ROW ROW_0 CoreSite 0 0 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 50 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - flop_0 sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - flop_1 sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - flop_2 sg13g2_dfrbpq_1 + PLACED ( 0 7560 ) N ;
    - flop_3 sg13g2_dfrbpq_1 + PLACED ( 0 11340 ) FS ;
    - flop_4 sg13g2_dfrbpq_1 + PLACED ( 0 15120 ) N ;
    - flop_5 sg13g2_dfrbpq_1 + PLACED ( 0 18900 ) FS ;
    - flop_6 sg13g2_dfrbpq_1 + PLACED ( 0 22680 ) N ;
    - flop_7 sg13g2_dfrbpq_1 + PLACED ( 0 26460 ) FS ;
    - flop_8 sg13g2_dfrbpq_1 + PLACED ( 0 30240 ) N ;
    - flop_9 sg13g2_dfrbpq_1 + PLACED ( 0 34020 ) FS ;
    - flop_10 sg13g2_dfrbpq_1 + PLACED ( 12960 0 ) N ;
    - flop_11 sg13g2_dfrbpq_1 + PLACED ( 12960 3780 ) FS ;
    - flop_12 sg13g2_dfrbpq_1 + PLACED ( 12960 7560 ) N ;
    - flop_13 sg13g2_dfrbpq_1 + PLACED ( 12960 11340 ) FS ;
END COMPONENTS
END DESIGN
