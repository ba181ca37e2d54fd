// ----------------------------------------------------------------------------
// spare_driving.v  Spare flop outside the chains that drives logic
// ----------------------------------------------------------------------------

module pilot_scanner (clk,
    rst_n,
    host_clk,
    host_rst_n,
    host_rx_data,
    host_rx_valid,
    host_rx_ready,
    host_tx_data,
    host_tx_valid,
    gps_strobe,
    adc_vin_i_p,
    adc_vin_i_n,
    adc_vin_q_p,
    adc_vin_q_n,
    adc_vref_p,
    adc_vref_n,
    adc_avdd,
    adc_avss,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input host_clk;
 input host_rst_n;
 input [7:0] host_rx_data;
 input host_rx_valid;
 output host_rx_ready;
 output [7:0] host_tx_data;
 output host_tx_valid;
 input gps_strobe;
 inout adc_vin_i_p;
 inout adc_vin_i_n;
 inout adc_vin_q_p;
 inout adc_vin_q_n;
 inout adc_vref_p;
 inout adc_vref_n;
 inout [1:0] adc_avdd;
 inout [1:0] adc_avss;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire adc_clk;
 wire adc_clk_q;
 wire adc_clk_q_n;
 wire chain2_in;
 wire clk_host;
 wire clk_search;
 wire core_sync_0;
 wire core_sync_1;
 wire filter_scan_out_0;
 wire filter_scan_out_1;
 wire host_reset_raw_n;
 wire host_state;
 wire memory_enable;
 wire pad_clk;
 wire pad_host_clk;
 wire pad_host_rst_n;
 wire pad_rst_n;
 wire pad_scan_en;
 wire pad_scan_in_0;
 wire pad_scan_in_1;
 wire pad_scan_in_2;
 wire pad_scan_in_3;
 wire pad_test_mode;
 wire phase_count_0;
 wire phase_count_1;
 wire phase_count_2;
 wire rst_core_n;
 wire rst_host_n;
 wire scan_enable;
 wire scan_lockup_2_1_q;
 wire scan_out_gate_0_x;
 wire scan_out_gate_1_x;
 wire scan_out_gate_2_x;
 wire scan_out_gate_3_x;
 wire search_state_0;
 wire search_state_1;
 wire test_mode_n;
 wire test_reset_n;
 wire spare_0_low_0;
 wire spare_0_high_0;
 wire spare_0_q;
 wire spare_0_q_n;
 wire tie_hi;
 wire tie_lo;

 sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(pad_clk));
 sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(pad_rst_n));
 sg13g2_IOPadIn u_pad_host_clk (.pad(host_clk), .p2c(pad_host_clk));
 sg13g2_IOPadIn u_pad_host_rst_n (.pad(host_rst_n), .p2c(pad_host_rst_n));
 sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(pad_test_mode));
 sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(pad_scan_en));
 sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(pad_scan_in_0));
 sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(pad_scan_in_1));
 sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(pad_scan_in_2));
 sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(pad_scan_in_3));
 sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_gate_0_x));
 sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_gate_1_x));
 sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_gate_2_x));
 sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_gate_3_x));
 sg13g2_tielo u_tie_lo (.L_LO(tie_lo));
 sg13g2_tiehi u_tie_hi (.L_HI(tie_hi));
 sg13g2_buf_1 u_scan_en_buffer (.A(pad_scan_en), .X(scan_enable));
 sg13g2_slgcp_1 \u_clock_reset.u_search_gate.u_cell  (.CLK(pad_clk), .GATE(tie_lo), .SCE(pad_test_mode), .GCLK(clk_search));
 sg13g2_mux2_1 \u_clock_reset.u_host_clock_mux.u_cell  (.A0(pad_host_clk), .A1(pad_clk), .S(pad_test_mode), .X(clk_host));
 sg13g2_sdfrbpq_1 \u_clock_reset.u_core_reset_sync.g_bit[0].g_stage[0].u_flop  (.Q(core_sync_0), .CLK(pad_clk), .RESET_B(pad_rst_n), .SCD(chain2_in), .D(tie_hi), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \u_clock_reset.u_core_reset_sync.g_bit[0].g_stage[1].u_flop  (.Q(core_sync_1), .CLK(pad_clk), .RESET_B(pad_rst_n), .SCD(core_sync_0), .D(core_sync_0), .SCE(scan_enable));
 sg13g2_buf_1 u_rst_n_buffer (.A(pad_rst_n), .X(test_reset_n));
 sg13g2_mux2_1 \u_clock_reset.u_core_reset_mux.u_cell  (.A0(core_sync_1), .A1(test_reset_n), .S(pad_test_mode), .X(rst_core_n));
 sg13g2_and2_1 u_host_reset_and (.A(pad_rst_n), .B(pad_host_rst_n), .X(host_reset_raw_n));
 sg13g2_mux2_1 \u_clock_reset.u_host_reset_mux.u_cell  (.A0(host_reset_raw_n), .A1(pad_rst_n), .S(pad_test_mode), .X(rst_host_n));
 sg13g2_sdfrbpq_1 \u_clock_reset.adc_clk_q$_DFF_PN0_  (.Q(adc_clk_q), .CLK(pad_clk), .RESET_B(rst_core_n), .SCD(core_sync_1), .D(adc_clk_q_n), .SCE(scan_enable));
 sg13g2_inv_1 u_adc_toggle (.A(adc_clk_q), .Y(adc_clk_q_n));
 sg13g2_inv_1 u_test_mode_inverter (.A(pad_test_mode), .Y(test_mode_n));
 sg13g2_and2_1 \u_clock_reset.u_adc_clk_and  (.A(adc_clk_q), .B(test_mode_n), .X(adc_clk));
 dual_adc u_dual_adc (.clk(adc_clk));
 matched_filter u_matched_filter (.clk(clk_search), .rst_n(rst_core_n), .scan_en(scan_enable), .scan_in({pad_scan_in_1, pad_scan_in_0}), .scan_out({filter_scan_out_1, filter_scan_out_0}));
 sg13g2_sdfrbpq_1 \u_search_control.state[0]$_DFF_PN0_  (.Q(search_state_0), .CLK(clk_search), .RESET_B(rst_core_n), .SCD(filter_scan_out_0), .D(search_state_0), .SCE(scan_enable));
 sg13g2_and2_1 scan_out_gate_0 (.A(search_state_0), .B(pad_test_mode), .X(scan_out_gate_0_x));
 sg13g2_sdfrbpq_1 \u_search_control.state[1]$_DFF_PN0_  (.Q(search_state_1), .CLK(clk_search), .RESET_B(rst_core_n), .SCD(filter_scan_out_1), .D(search_state_1), .SCE(scan_enable));
 sg13g2_and2_1 scan_out_gate_1 (.A(search_state_1), .B(pad_test_mode), .X(scan_out_gate_1_x));
 sg13g2_and2_1 \u_energy_store0.u_enable_gate  (.A(search_state_0), .B(test_mode_n), .X(memory_enable));
 RM_IHPSG13_1P_512x32_c2_bm_bist \u_energy_store0.u_macro  (.A_CLK(clk_search), .A_MEN(memory_enable), .A_WEN(search_state_1), .A_REN(search_state_0), .A_ADDR(9'h000), .A_DIN(32'h00000000), .A_DLY(tie_hi), .A_BM(32'hffffffff), .A_BIST_CLK(tie_lo), .A_BIST_EN(tie_lo), .A_BIST_MEN(tie_lo), .A_BIST_WEN(tie_lo), .A_BIST_REN(tie_lo), .A_BIST_ADDR(9'h000), .A_BIST_DIN(32'h00000000), .A_BIST_BM(32'h00000000));
 sg13g2_buf_1 scan_in_2_buffer (.A(pad_scan_in_2), .X(chain2_in));
 sg13g2_dllrq_1 scan_lockup_2_1 (.Q(scan_lockup_2_1_q), .D(adc_clk_q), .GATE_N(pad_clk), .RESET_B(tie_hi));
 sg13g2_sdfrbpq_1 \u_packet_unit.rx_state$_DFF_PN0_  (.Q(host_state), .CLK(clk_host), .RESET_B(rst_host_n), .SCD(scan_lockup_2_1_q), .D(host_state), .SCE(scan_enable));
 sg13g2_and2_1 scan_out_gate_2 (.A(host_state), .B(pad_test_mode), .X(scan_out_gate_2_x));
 sg13g2_sdfrbpq_1 \u_clock_reset.phase_count[0]$_DFF_PN0_  (.Q(phase_count_0), .CLK(pad_clk), .RESET_B(rst_core_n), .SCD(pad_scan_in_3), .D(phase_count_0), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \u_clock_reset.phase_count[1]$_DFF_PN0_  (.Q(phase_count_1), .CLK(pad_clk), .RESET_B(rst_core_n), .SCD(phase_count_0), .D(phase_count_1), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \u_clock_reset.phase_count[2]$_DFF_PN0_  (.Q(phase_count_2), .CLK(pad_clk), .RESET_B(rst_core_n), .SCD(phase_count_1), .D(phase_count_2), .SCE(scan_enable));
 sg13g2_and2_1 scan_out_gate_3 (.A(phase_count_2), .B(pad_test_mode), .X(scan_out_gate_3_x));
 sg13g2_tielo spare_0_tielo_0 (.L_LO(spare_0_low_0));
 sg13g2_tiehi spare_0_tiehi_0 (.L_HI(spare_0_high_0));
 sg13g2_sdfrbp_1 spare_0_flop_0 (.CLK(spare_0_low_0), .RESET_B(spare_0_high_0), .D(spare_0_low_0), .SCD(spare_0_low_0), .SCE(spare_0_low_0));
 sg13g2_sdfrbp_1 spare_0_flop_1 (.Q(spare_0_q), .CLK(spare_0_low_0), .RESET_B(spare_0_high_0), .D(spare_0_low_0), .SCD(spare_0_low_0), .SCE(spare_0_low_0));
 sg13g2_inv_1 u_status_inverter (.A(spare_0_q), .Y(spare_0_q_n));
 assign host_rx_ready = tie_lo;
 assign host_tx_valid = tie_lo;
 assign host_tx_data = {tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo};
endmodule
