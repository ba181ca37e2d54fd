// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv  Four-state control outputs after minimum resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS  = 8.4771;
  localparam real HOST_PERIOD_NS = 20.0;
  localparam real HOST_OFFSET_NS = 3.7;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  HOST_RESET_CYCLES = 4;
  localparam int  SETTLE_CYCLES     = 12;
  localparam int  WATCH_CYCLES      = 400;

  // ----------------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------------

  logic       clk           = 1'b0;
  logic       rst_n         = 1'b1;
  logic       host_clk      = 1'b0;
  logic       host_rst_n    = 1'b1;
  logic [7:0] host_rx_data  = 8'h00;
  logic       host_rx_valid = 1'b0;
  wire        host_rx_ready;
  wire  [7:0] host_tx_data;
  wire        host_tx_valid;
  logic       gps_strobe    = 1'b0;
  logic       test_mode     = 1'b0;
  logic       scan_en       = 1'b0;
  logic [3:0] scan_in       = 4'h0;
  wire  [3:0] scan_out;
  wire        adc_vin_i_p;
  wire        adc_vin_i_n;
  wire        adc_vin_q_p;
  wire        adc_vin_q_n;
  wire        adc_vref_p;
  wire        adc_vref_n;
  wire  [1:0] adc_avdd;
  wire  [1:0] adc_avss;

  pilot_scanner dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .gps_strobe    (gps_strobe),
    .adc_vin_i_p   (adc_vin_i_p),
    .adc_vin_i_n   (adc_vin_i_n),
    .adc_vin_q_p   (adc_vin_q_p),
    .adc_vin_q_n   (adc_vin_q_n),
    .adc_vref_p    (adc_vref_p),
    .adc_vref_n    (adc_vref_n),
    .adc_avdd      (adc_avdd),
    .adc_avss      (adc_avss),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The converter's clock pin, read where the black box receives it
  wire adc_clk_pin = dut.u_dual_adc.clk;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(HOST_OFFSET_NS);
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  // ----------------------------------------------------------------------------
  // Output watch
  // ----------------------------------------------------------------------------

  int  faults   = 0;
  int  samples  = 0;
  bit  watching = 1'b0;

  task automatic look(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (faults < 20) $display("XCHECK: %s is %b at %0.3f ns", name, value, $realtime);
      faults++;
    end
  endtask

  // Sampled on both clocks, since the outputs belong to either domain
  always @(negedge clk or negedge host_clk) begin
    if (watching) begin
      samples++;
      look("host_rx_ready", host_rx_ready);
      look("host_tx_valid", host_tx_valid);
      look("scan_out[0]", scan_out[0]);
      look("scan_out[1]", scan_out[1]);
      look("scan_out[2]", scan_out[2]);
      look("scan_out[3]", scan_out[3]);
      look("u_dual_adc.clk", adc_clk_pin);
    end
  end

  // ----------------------------------------------------------------------------
  // Resets at their minimum low times
  // ----------------------------------------------------------------------------

  task automatic core_reset();
    rst_n = 1'b0;
    #(real'(CORE_RESET_CYCLES) * CLK_PERIOD_NS);
    rst_n = 1'b1;
  endtask

  task automatic host_reset();
    host_rst_n = 1'b0;
    #(real'(HOST_RESET_CYCLES) * HOST_PERIOD_NS);
    host_rst_n = 1'b1;
  endtask

  task automatic watch(input string label);
    int earlier;
    earlier = faults;
    repeat (SETTLE_CYCLES) @(posedge clk);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    watching = 1'b0;
    $display("XCHECK %s: %0d unknown values", label, faults - earlier);
  endtask

  // Each reset is asserted off the clock edges, as a board would
  initial begin
    repeat (5) @(posedge clk);
    $display("XCHECK before reset: host_rx_ready %b, host_tx_valid %b, scan_out %b, u_dual_adc.clk %b",
             host_rx_ready, host_tx_valid, scan_out, adc_clk_pin);
    #1.3;
    fork
      core_reset();
      host_reset();
    join
    watch("both resets from power-up");

    #2.9;
    core_reset();
    watch("rst_n alone");

    #5.1;
    host_reset();
    watch("host_rst_n alone");

    $display("XCHECK samples %0d, unknown values %0d", samples, faults);
    if (samples == 0) $display("XCHECK FAIL: no samples taken");
    else if (faults != 0) $display("XCHECK FAIL: control outputs unknown after reset");
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
