# ----------------------------------------------------------------------------
# output_used.def  Bad case: spare nand2 output drives a register
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 124740 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 128520 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 132300 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 136080 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 139860 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 147420 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 151200 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 154980 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 158760 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 FS DO 791 BY 1 STEP 480 0 ;
COMPONENTS 48 ;
    - reg_0 sg13g2_sdfrbpq_1 + PLACED ( 29760 18900 ) N ;
    - reg_1 sg13g2_sdfrbpq_1 + PLACED ( 130080 147420 ) N ;
    - reg_2 sg13g2_sdfrbpq_1 + PLACED ( 209760 98280 ) N ;
    - reg_3 sg13g2_sdfrbpq_1 + PLACED ( 269760 26460 ) N ;
    - reg_4 sg13g2_sdfrbpq_1 + PLACED ( 310080 166320 ) N ;
    - reg_5 sg13g2_sdfrbpq_1 + PLACED ( 360000 56700 ) N ;
    - reg_6 sg13g2_sdfrbpq_1 + PLACED ( 379680 177660 ) N ;
    - reg_7 sg13g2_sdfrbpq_1 + PLACED ( 70080 98280 ) N ;
    - spare_0_a21oi sg13g2_a21oi_1 + PLACED ( 104160 98280 ) FS ;
    - spare_0_buf sg13g2_buf_2 + PLACED ( 108960 98280 ) FS ;
    - spare_0_delay sg13g2_dlygate4sd3_1 + PLACED ( 96000 98280 ) FS ;
    - spare_0_diode sg13g2_antennanp + PLACED ( 117120 90720 ) FS ;
    - spare_0_flop_0 sg13g2_sdfrbp_1 + PLACED ( 91200 90720 ) FS ;
    - spare_0_flop_1 sg13g2_sdfrbp_1 + PLACED ( 91200 94500 ) N ;
    - spare_0_inv_0 sg13g2_inv_2 + PLACED ( 111360 98280 ) FS ;
    - spare_0_inv_1 sg13g2_inv_2 + PLACED ( 113280 90720 ) FS ;
    - spare_0_mux2 sg13g2_mux2_1 + PLACED ( 91200 98280 ) FS ;
    - spare_0_nand2_0 sg13g2_nand2_1 + PLACED ( 109440 90720 ) FS ;
    - spare_0_nand2_1 sg13g2_nand2_1 + PLACED ( 109440 94500 ) N ;
    - spare_0_nor2_0 sg13g2_nor2_1 + PLACED ( 111360 90720 ) FS ;
    - spare_0_nor2_1 sg13g2_nor2_1 + PLACED ( 111360 94500 ) N ;
    - spare_0_o21ai sg13g2_o21ai_1 + PLACED ( 106560 98280 ) FS ;
    - spare_0_tiehi_0 sg13g2_tiehi + PLACED ( 115200 98280 ) FS ;
    - spare_0_tielo_0 sg13g2_tielo + PLACED ( 113280 94500 ) N ;
    - spare_0_tielo_1 sg13g2_tielo + PLACED ( 113280 98280 ) FS ;
    - spare_0_tielo_2 sg13g2_tielo + PLACED ( 115200 90720 ) FS ;
    - spare_0_tielo_3 sg13g2_tielo + PLACED ( 115200 94500 ) N ;
    - spare_0_xor2 sg13g2_xor2_1 + PLACED ( 100320 98280 ) FS ;
    - spare_1_a21oi sg13g2_a21oi_1 + PLACED ( 294240 98280 ) FS ;
    - spare_1_buf sg13g2_buf_2 + PLACED ( 299040 98280 ) FS ;
    - spare_1_delay sg13g2_dlygate4sd3_1 + PLACED ( 286080 98280 ) FS ;
    - spare_1_diode sg13g2_antennanp + PLACED ( 307200 90720 ) FS ;
    - spare_1_flop_0 sg13g2_sdfrbp_1 + PLACED ( 281280 90720 ) FS ;
    - spare_1_flop_1 sg13g2_sdfrbp_1 + PLACED ( 281280 94500 ) N ;
    - spare_1_inv_0 sg13g2_inv_2 + PLACED ( 301440 98280 ) FS ;
    - spare_1_inv_1 sg13g2_inv_2 + PLACED ( 303360 90720 ) FS ;
    - spare_1_mux2 sg13g2_mux2_1 + PLACED ( 281280 98280 ) FS ;
    - spare_1_nand2_0 sg13g2_nand2_1 + PLACED ( 299520 90720 ) FS ;
    - spare_1_nand2_1 sg13g2_nand2_1 + PLACED ( 299520 94500 ) N ;
    - spare_1_nor2_0 sg13g2_nor2_1 + PLACED ( 301440 90720 ) FS ;
    - spare_1_nor2_1 sg13g2_nor2_1 + PLACED ( 301440 94500 ) N ;
    - spare_1_o21ai sg13g2_o21ai_1 + PLACED ( 296640 98280 ) FS ;
    - spare_1_tiehi_0 sg13g2_tiehi + PLACED ( 305280 98280 ) FS ;
    - spare_1_tielo_0 sg13g2_tielo + PLACED ( 303360 94500 ) N ;
    - spare_1_tielo_1 sg13g2_tielo + PLACED ( 303360 98280 ) FS ;
    - spare_1_tielo_2 sg13g2_tielo + PLACED ( 305280 90720 ) FS ;
    - spare_1_tielo_3 sg13g2_tielo + PLACED ( 305280 94500 ) N ;
    - spare_1_xor2 sg13g2_xor2_1 + PLACED ( 290400 98280 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET q7 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 23 ;
    - clk ( PIN clk ) ( reg_7 CLK ) ( reg_6 CLK ) ( reg_5 CLK ) ( reg_4 CLK ) ( reg_3 CLK ) ( reg_2 CLK )
      ( reg_1 CLK ) ( reg_0 CLK ) + USE SIGNAL ;
    - q0 ( reg_1 SCD ) ( reg_1 D ) ( reg_0 Q ) + USE SIGNAL ;
    - q1 ( reg_2 SCD ) ( reg_2 D ) ( reg_1 Q ) + USE SIGNAL ;
    - q2 ( reg_3 SCD ) ( reg_2 Q ) + USE SIGNAL ;
    - q3 ( reg_4 SCD ) ( reg_4 D ) ( reg_3 Q ) + USE SIGNAL ;
    - q4 ( reg_5 SCD ) ( reg_5 D ) ( reg_4 Q ) + USE SIGNAL ;
    - q5 ( reg_6 SCD ) ( reg_6 D ) ( reg_5 Q ) + USE SIGNAL ;
    - q6 ( reg_7 SCD ) ( reg_7 D ) ( reg_6 Q ) + USE SIGNAL ;
    - q7 ( PIN scan_out ) ( reg_7 Q ) ( reg_0 D ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( reg_7 RESET_B ) ( reg_6 RESET_B ) ( reg_5 RESET_B ) ( reg_4 RESET_B ) ( reg_3 RESET_B ) ( reg_2 RESET_B )
      ( reg_1 RESET_B ) ( reg_0 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( reg_7 SCE ) ( reg_6 SCE ) ( reg_5 SCE ) ( reg_4 SCE ) ( reg_3 SCE ) ( reg_2 SCE )
      ( reg_1 SCE ) ( reg_0 SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( reg_0 SCD ) + USE SIGNAL ;
    - spare_0_high_0 ( spare_0_flop_1 RESET_B ) ( spare_0_flop_0 RESET_B ) ( spare_0_tiehi_0 L_HI ) + USE SIGNAL ;
    - spare_0_low_0 ( spare_0_nor2_1 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_0 B ) ( spare_0_nor2_0 A ) ( spare_0_nand2_1 B ) ( spare_0_nand2_1 A ) ( spare_0_nand2_0 B )
      ( spare_0_nand2_0 A ) ( spare_0_tielo_0 L_LO ) + USE SIGNAL ;
    - spare_0_low_1 ( spare_0_a21oi A1 ) ( spare_0_xor2 A ) ( spare_0_xor2 B ) ( spare_0_mux2 S ) ( spare_0_mux2 A1 ) ( spare_0_mux2 A0 ) ( spare_0_inv_1 A )
      ( spare_0_inv_0 A ) ( spare_0_tielo_1 L_LO ) + USE SIGNAL ;
    - spare_0_low_2 ( spare_0_diode A ) ( spare_0_delay A ) ( spare_0_buf A ) ( spare_0_o21ai A2 ) ( spare_0_o21ai A1 ) ( spare_0_o21ai B1 ) ( spare_0_a21oi B1 )
      ( spare_0_a21oi A2 ) ( spare_0_tielo_2 L_LO ) + USE SIGNAL ;
    - spare_0_low_3 ( spare_0_flop_1 SCE ) ( spare_0_flop_1 D ) ( spare_0_flop_1 CLK ) ( spare_0_flop_1 SCD ) ( spare_0_flop_0 SCE ) ( spare_0_flop_0 D ) ( spare_0_flop_0 CLK )
      ( spare_0_flop_0 SCD ) ( spare_0_tielo_3 L_LO ) + USE SIGNAL ;
    - spare_0_nand2_0_y ( reg_3 D ) ( spare_0_nand2_0 Y ) + USE SIGNAL ;
    - spare_1_high_0 ( spare_1_flop_1 RESET_B ) ( spare_1_flop_0 RESET_B ) ( spare_1_tiehi_0 L_HI ) + USE SIGNAL ;
    - spare_1_low_0 ( spare_1_nor2_1 B ) ( spare_1_nor2_1 A ) ( spare_1_nor2_0 B ) ( spare_1_nor2_0 A ) ( spare_1_nand2_1 B ) ( spare_1_nand2_1 A ) ( spare_1_nand2_0 B )
      ( spare_1_nand2_0 A ) ( spare_1_tielo_0 L_LO ) + USE SIGNAL ;
    - spare_1_low_1 ( spare_1_a21oi A1 ) ( spare_1_xor2 A ) ( spare_1_xor2 B ) ( spare_1_mux2 S ) ( spare_1_mux2 A1 ) ( spare_1_mux2 A0 ) ( spare_1_inv_1 A )
      ( spare_1_inv_0 A ) ( spare_1_tielo_1 L_LO ) + USE SIGNAL ;
    - spare_1_low_2 ( spare_1_diode A ) ( spare_1_delay A ) ( spare_1_buf A ) ( spare_1_o21ai A2 ) ( spare_1_o21ai A1 ) ( spare_1_o21ai B1 ) ( spare_1_a21oi B1 )
      ( spare_1_a21oi A2 ) ( spare_1_tielo_2 L_LO ) + USE SIGNAL ;
    - spare_1_low_3 ( spare_1_flop_1 SCE ) ( spare_1_flop_1 D ) ( spare_1_flop_1 CLK ) ( spare_1_flop_1 SCD ) ( spare_1_flop_0 SCE ) ( spare_1_flop_0 D ) ( spare_1_flop_0 CLK )
      ( spare_1_flop_0 SCD ) ( spare_1_tielo_3 L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
