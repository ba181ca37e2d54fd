# ----------------------------------------------------------------------------
# chain.def  Bad case: a register clocked through ten delay cells
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN insertion_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 1000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 3000 ) N ;
    - reset_n + NET reset_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 5000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 48000 3000 ) N ;
END PINS
COMPONENTS 11 ;
    - delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 4800 0 ) N ;
    - delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 9600 0 ) N ;
    - delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 14400 0 ) N ;
    - delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 19200 0 ) N ;
    - delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 24000 0 ) N ;
    - delay_6 sg13g2_dlygate4sd3_1 + PLACED ( 28800 0 ) N ;
    - delay_7 sg13g2_dlygate4sd3_1 + PLACED ( 33600 0 ) N ;
    - delay_8 sg13g2_dlygate4sd3_1 + PLACED ( 38400 0 ) N ;
    - delay_9 sg13g2_dlygate4sd3_1 + PLACED ( 43200 0 ) N ;
    - capture sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) FS ;
END COMPONENTS
NETS 14 ;
    - clk ( PIN clk ) ( delay_0 A ) ;
    - clock_0 ( delay_0 X ) ( delay_1 A ) ;
    - clock_1 ( delay_1 X ) ( delay_2 A ) ;
    - clock_2 ( delay_2 X ) ( delay_3 A ) ;
    - clock_3 ( delay_3 X ) ( delay_4 A ) ;
    - clock_4 ( delay_4 X ) ( delay_5 A ) ;
    - clock_5 ( delay_5 X ) ( delay_6 A ) ;
    - clock_6 ( delay_6 X ) ( delay_7 A ) ;
    - clock_7 ( delay_7 X ) ( delay_8 A ) ;
    - clock_8 ( delay_8 X ) ( delay_9 A ) ;
    - clock_9 ( delay_9 X ) ( capture CLK ) ;
    - data_in ( PIN data_in ) ( capture D ) ;
    - reset_n ( PIN reset_n ) ( capture RESET_B ) ;
    - data_out ( PIN data_out ) ( capture Q ) ;
END NETS
END DESIGN
