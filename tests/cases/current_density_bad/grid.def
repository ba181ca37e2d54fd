# ----------------------------------------------------------------------------
# grid.def  Bad case: one rail, a strap and a single-cut via
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 50 BY 1 STEP 480 0 ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + FIXED ( 12000 7000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 24000 * )
      NEW Metal2 200 + SHAPE STRIPE ( 12000 3780 ) ( * 7000 )
      NEW Metal1 0 + SHAPE STRIPE ( 12000 3780 ) Via1_XX
      + USE POWER ;
END SPECIALNETS
END DESIGN
