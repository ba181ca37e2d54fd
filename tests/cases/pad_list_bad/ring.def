# ----------------------------------------------------------------------------
# ring.def  Bad case: pad ring with four faults against the package rules
# ----------------------------------------------------------------------------

# u_pad_host_rx_data_0 and u_pad_host_tx_data_0  placed on each other's side
# u_pad_adc_vin_i_p and u_pad_vdd_3                placed in each other's slot
# u_pad_vss_1                                      an I/O ground cell
# u_pad_host_clk                                   taken out, its port left

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pilot_scanner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2683680 2683680 ) ;
COMPONENTS 67 ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 2363000 2363000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 2363000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 2363000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_pad_adc_avdd_0 sg13g2_IOPadAnalog + FIXED ( 640000 140000 ) N ;
    - u_pad_adc_avdd_1 sg13g2_IOPadAnalog + FIXED ( 140000 560000 ) FW ;
    - u_pad_adc_avss_0 sg13g2_IOPadAnalog + FIXED ( 140000 480000 ) FW ;
    - u_pad_adc_avss_1 sg13g2_IOPadAnalog + FIXED ( 140000 640000 ) FW ;
    - u_pad_adc_vin_i_n sg13g2_IOPadAnalog + FIXED ( 400000 140000 ) N ;
    - u_pad_adc_vin_i_p sg13g2_IOPadAnalog + FIXED ( 755000 140000 ) N ;
    - u_pad_adc_vin_q_n sg13g2_IOPadAnalog + FIXED ( 560000 140000 ) N ;
    - u_pad_adc_vin_q_p sg13g2_IOPadAnalog + FIXED ( 480000 140000 ) N ;
    - u_pad_adc_vref_n sg13g2_IOPadAnalog + FIXED ( 140000 400000 ) FW ;
    - u_pad_adc_vref_p sg13g2_IOPadAnalog + FIXED ( 140000 320000 ) FW ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 2363000 1877000 ) W ;
    - u_pad_gps_strobe sg13g2_IOPadIn + FIXED ( 2260000 2363000 ) FS ;
    - u_pad_host_rst_n sg13g2_IOPadIn + FIXED ( 2363000 2260000 ) W ;
    - u_pad_host_rx_data_0 sg13g2_IOPadIn + FIXED ( 2363000 472000 ) W ;
    - u_pad_host_rx_data_1 sg13g2_IOPadIn + FIXED ( 599000 2363000 ) FS ;
    - u_pad_host_rx_data_2 sg13g2_IOPadIn + FIXED ( 855000 2363000 ) FS ;
    - u_pad_host_rx_data_3 sg13g2_IOPadIn + FIXED ( 983000 2363000 ) FS ;
    - u_pad_host_rx_data_4 sg13g2_IOPadIn + FIXED ( 1238000 2363000 ) FS ;
    - u_pad_host_rx_data_5 sg13g2_IOPadIn + FIXED ( 1366000 2363000 ) FS ;
    - u_pad_host_rx_data_6 sg13g2_IOPadIn + FIXED ( 1621000 2363000 ) FS ;
    - u_pad_host_rx_data_7 sg13g2_IOPadIn + FIXED ( 1749000 2363000 ) FS ;
    - u_pad_host_rx_ready sg13g2_IOPadOut16mA + FIXED ( 2132000 2363000 ) FS ;
    - u_pad_host_rx_valid sg13g2_IOPadIn + FIXED ( 2004000 2363000 ) FS ;
    - u_pad_host_tx_data_0 sg13g2_IOPadOut16mA + FIXED ( 472000 2363000 ) FS ;
    - u_pad_host_tx_data_1 sg13g2_IOPadOut16mA + FIXED ( 2363000 599000 ) W ;
    - u_pad_host_tx_data_2 sg13g2_IOPadOut16mA + FIXED ( 2363000 727000 ) W ;
    - u_pad_host_tx_data_3 sg13g2_IOPadOut16mA + FIXED ( 2363000 983000 ) W ;
    - u_pad_host_tx_data_4 sg13g2_IOPadOut16mA + FIXED ( 2363000 1110000 ) W ;
    - u_pad_host_tx_data_5 sg13g2_IOPadOut16mA + FIXED ( 2363000 1238000 ) W ;
    - u_pad_host_tx_data_6 sg13g2_IOPadOut16mA + FIXED ( 2363000 1493000 ) W ;
    - u_pad_host_tx_data_7 sg13g2_IOPadOut16mA + FIXED ( 2363000 1621000 ) W ;
    - u_pad_host_tx_valid sg13g2_IOPadOut16mA + FIXED ( 2363000 1749000 ) W ;
    - u_pad_iovdd_0 sg13g2_IOPadIOVdd + FIXED ( 1110000 2363000 ) FS ;
    - u_pad_iovdd_1 sg13g2_IOPadIOVdd + FIXED ( 2363000 1366000 ) W ;
    - u_pad_iovdd_2 sg13g2_IOPadIOVdd + FIXED ( 1352000 140000 ) N ;
    - u_pad_iovdd_3 sg13g2_IOPadIOVdd + FIXED ( 140000 1352000 ) FW ;
    - u_pad_iovss_0 sg13g2_IOPadIOVss + FIXED ( 1493000 2363000 ) FS ;
    - u_pad_iovss_1 sg13g2_IOPadIOVss + FIXED ( 1651000 140000 ) N ;
    - u_pad_iovss_2 sg13g2_IOPadIOVss + FIXED ( 2249000 140000 ) N ;
    - u_pad_iovss_3 sg13g2_IOPadIOVss + FIXED ( 140000 1651000 ) FW ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 2363000 2132000 ) W ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 2100000 140000 ) N ;
    - u_pad_scan_in_0 sg13g2_IOPadIn + FIXED ( 904000 140000 ) N ;
    - u_pad_scan_in_1 sg13g2_IOPadIn + FIXED ( 1203000 140000 ) N ;
    - u_pad_scan_in_2 sg13g2_IOPadIn + FIXED ( 1502000 140000 ) N ;
    - u_pad_scan_in_3 sg13g2_IOPadIn + FIXED ( 1801000 140000 ) N ;
    - u_pad_scan_out_0 sg13g2_IOPadOut16mA + FIXED ( 140000 1203000 ) FW ;
    - u_pad_scan_out_1 sg13g2_IOPadOut16mA + FIXED ( 140000 1502000 ) FW ;
    - u_pad_scan_out_2 sg13g2_IOPadOut16mA + FIXED ( 140000 1801000 ) FW ;
    - u_pad_scan_out_3 sg13g2_IOPadOut16mA + FIXED ( 140000 2100000 ) FW ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 140000 904000 ) FW ;
    - u_pad_vdd_0 sg13g2_IOPadVdd + FIXED ( 344000 2363000 ) FS ;
    - u_pad_vdd_1 sg13g2_IOPadVdd + FIXED ( 1877000 2363000 ) FS ;
    - u_pad_vdd_2 sg13g2_IOPadVdd + FIXED ( 2363000 344000 ) W ;
    - u_pad_vdd_3 sg13g2_IOPadVdd + FIXED ( 320000 140000 ) N ;
    - u_pad_vdd_4 sg13g2_IOPadVdd + FIXED ( 140000 755000 ) FW ;
    - u_pad_vdd_5 sg13g2_IOPadVdd + FIXED ( 140000 1950000 ) FW ;
    - u_pad_vss_0 sg13g2_IOPadVss + FIXED ( 727000 2363000 ) FS ;
    - u_pad_vss_1 sg13g2_IOPadIOVss + FIXED ( 2363000 855000 ) W ;
    - u_pad_vss_2 sg13g2_IOPadVss + FIXED ( 1054000 140000 ) N ;
    - u_pad_vss_3 sg13g2_IOPadVss + FIXED ( 1950000 140000 ) N ;
    - u_pad_vss_4 sg13g2_IOPadVss + FIXED ( 140000 1054000 ) FW ;
    - u_pad_vss_5 sg13g2_IOPadVss + FIXED ( 140000 2249000 ) FW ;
END COMPONENTS
PINS 48 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1150000 2578000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 1406000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1392000 105000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1392000 ) N ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1533000 2578000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1691000 105000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2289000 105000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1691000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 384000 2578000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1917000 2578000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 384000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 795000 105000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 795000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1990000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 767000 2578000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 895000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1094000 105000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1990000 105000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1094000 ) N
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2289000 ) N ;
    - adc_avdd[0] + NET adc_avdd[0] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 680000 105000 ) N ;
    - adc_avdd[1] + NET adc_avdd[1] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 600000 ) N ;
    - adc_avss[0] + NET adc_avss[0] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 520000 ) N ;
    - adc_avss[1] + NET adc_avss[1] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 680000 ) N ;
    - adc_vin_i_n + NET adc_vin_i_n + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 440000 105000 ) N ;
    - adc_vin_i_p + NET adc_vin_i_p + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 360000 105000 ) N ;
    - adc_vin_q_n + NET adc_vin_q_n + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 600000 105000 ) N ;
    - adc_vin_q_p + NET adc_vin_q_p + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 520000 105000 ) N ;
    - adc_vref_n + NET adc_vref_n + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 440000 ) N ;
    - adc_vref_p + NET adc_vref_p + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 360000 ) N ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 1917000 ) N ;
    - gps_strobe + NET gps_strobe + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2300000 2578000 ) N ;
    - host_clk + NET host_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 2044000 ) N ;
    - host_rst_n + NET host_rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 2300000 ) N ;
    - host_rx_data[0] + NET host_rx_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 512000 2578000 ) N ;
    - host_rx_data[1] + NET host_rx_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 639000 2578000 ) N ;
    - host_rx_data[2] + NET host_rx_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 895000 2578000 ) N ;
    - host_rx_data[3] + NET host_rx_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1023000 2578000 ) N ;
    - host_rx_data[4] + NET host_rx_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1278000 2578000 ) N ;
    - host_rx_data[5] + NET host_rx_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1406000 2578000 ) N ;
    - host_rx_data[6] + NET host_rx_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1661000 2578000 ) N ;
    - host_rx_data[7] + NET host_rx_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1789000 2578000 ) N ;
    - host_rx_ready + NET host_rx_ready + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2172000 2578000 ) N ;
    - host_rx_valid + NET host_rx_valid + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2044000 2578000 ) N ;
    - host_tx_data[0] + NET host_tx_data[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 512000 ) N ;
    - host_tx_data[1] + NET host_tx_data[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 639000 ) N ;
    - host_tx_data[2] + NET host_tx_data[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 767000 ) N ;
    - host_tx_data[3] + NET host_tx_data[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 1023000 ) N ;
    - host_tx_data[4] + NET host_tx_data[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 1150000 ) N ;
    - host_tx_data[5] + NET host_tx_data[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 1278000 ) N ;
    - host_tx_data[6] + NET host_tx_data[6] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 1533000 ) N ;
    - host_tx_data[7] + NET host_tx_data[7] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 1661000 ) N ;
    - host_tx_valid + NET host_tx_valid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 1789000 ) N ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2578000 2172000 ) N ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2140000 105000 ) N ;
    - scan_in[0] + NET scan_in[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 944000 105000 ) N ;
    - scan_in[1] + NET scan_in[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1243000 105000 ) N ;
    - scan_in[2] + NET scan_in[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1542000 105000 ) N ;
    - scan_in[3] + NET scan_in[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1841000 105000 ) N ;
    - scan_out[0] + NET scan_out[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1243000 ) N ;
    - scan_out[1] + NET scan_out[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1542000 ) N ;
    - scan_out[2] + NET scan_out[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1841000 ) N ;
    - scan_out[3] + NET scan_out[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2140000 ) N ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 944000 ) N ;
END PINS
SPECIALNETS 48 ;
    - IOVDD ( PIN IOVDD ) ( * iovdd ) + USE POWER ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) + USE GROUND ;
    - VDD ( PIN VDD ) ( * vdd ) + USE POWER ;
    - VSS ( PIN VSS ) ( * vss ) + USE GROUND ;
    - adc_avdd[0] ( PIN adc_avdd[0] ) ( u_pad_adc_avdd_0 pad ) + USE SIGNAL ;
    - adc_avdd[1] ( PIN adc_avdd[1] ) ( u_pad_adc_avdd_1 pad ) + USE SIGNAL ;
    - adc_avss[0] ( PIN adc_avss[0] ) ( u_pad_adc_avss_0 pad ) + USE SIGNAL ;
    - adc_avss[1] ( PIN adc_avss[1] ) ( u_pad_adc_avss_1 pad ) + USE SIGNAL ;
    - adc_vin_i_n ( PIN adc_vin_i_n ) ( u_pad_adc_vin_i_n pad ) + USE SIGNAL ;
    - adc_vin_i_p ( PIN adc_vin_i_p ) ( u_pad_adc_vin_i_p pad ) + USE SIGNAL ;
    - adc_vin_q_n ( PIN adc_vin_q_n ) ( u_pad_adc_vin_q_n pad ) + USE SIGNAL ;
    - adc_vin_q_p ( PIN adc_vin_q_p ) ( u_pad_adc_vin_q_p pad ) + USE SIGNAL ;
    - adc_vref_n ( PIN adc_vref_n ) ( u_pad_adc_vref_n pad ) + USE SIGNAL ;
    - adc_vref_p ( PIN adc_vref_p ) ( u_pad_adc_vref_p pad ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_pad_clk pad ) + USE CLOCK ;
    - gps_strobe ( PIN gps_strobe ) ( u_pad_gps_strobe pad ) + USE SIGNAL ;
    - host_clk ( PIN host_clk ) + USE CLOCK ;
    - host_rst_n ( PIN host_rst_n ) ( u_pad_host_rst_n pad ) + USE SIGNAL ;
    - host_rx_data[0] ( PIN host_rx_data[0] ) ( u_pad_host_rx_data_0 pad ) + USE SIGNAL ;
    - host_rx_data[1] ( PIN host_rx_data[1] ) ( u_pad_host_rx_data_1 pad ) + USE SIGNAL ;
    - host_rx_data[2] ( PIN host_rx_data[2] ) ( u_pad_host_rx_data_2 pad ) + USE SIGNAL ;
    - host_rx_data[3] ( PIN host_rx_data[3] ) ( u_pad_host_rx_data_3 pad ) + USE SIGNAL ;
    - host_rx_data[4] ( PIN host_rx_data[4] ) ( u_pad_host_rx_data_4 pad ) + USE SIGNAL ;
    - host_rx_data[5] ( PIN host_rx_data[5] ) ( u_pad_host_rx_data_5 pad ) + USE SIGNAL ;
    - host_rx_data[6] ( PIN host_rx_data[6] ) ( u_pad_host_rx_data_6 pad ) + USE SIGNAL ;
    - host_rx_data[7] ( PIN host_rx_data[7] ) ( u_pad_host_rx_data_7 pad ) + USE SIGNAL ;
    - host_rx_ready ( PIN host_rx_ready ) ( u_pad_host_rx_ready pad ) + USE SIGNAL ;
    - host_rx_valid ( PIN host_rx_valid ) ( u_pad_host_rx_valid pad ) + USE SIGNAL ;
    - host_tx_data[0] ( PIN host_tx_data[0] ) ( u_pad_host_tx_data_0 pad ) + USE SIGNAL ;
    - host_tx_data[1] ( PIN host_tx_data[1] ) ( u_pad_host_tx_data_1 pad ) + USE SIGNAL ;
    - host_tx_data[2] ( PIN host_tx_data[2] ) ( u_pad_host_tx_data_2 pad ) + USE SIGNAL ;
    - host_tx_data[3] ( PIN host_tx_data[3] ) ( u_pad_host_tx_data_3 pad ) + USE SIGNAL ;
    - host_tx_data[4] ( PIN host_tx_data[4] ) ( u_pad_host_tx_data_4 pad ) + USE SIGNAL ;
    - host_tx_data[5] ( PIN host_tx_data[5] ) ( u_pad_host_tx_data_5 pad ) + USE SIGNAL ;
    - host_tx_data[6] ( PIN host_tx_data[6] ) ( u_pad_host_tx_data_6 pad ) + USE SIGNAL ;
    - host_tx_data[7] ( PIN host_tx_data[7] ) ( u_pad_host_tx_data_7 pad ) + USE SIGNAL ;
    - host_tx_valid ( PIN host_tx_valid ) ( u_pad_host_tx_valid pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pad_scan_in_0 pad ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_pad_scan_in_1 pad ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_pad_scan_in_2 pad ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_pad_scan_in_3 pad ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_pad_scan_out_0 pad ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_pad_scan_out_1 pad ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_pad_scan_out_2 pad ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_pad_scan_out_3 pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
