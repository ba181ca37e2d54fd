// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Random shift through every chain at 25 MHz
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real CLK_PERIOD_NS  = 40.0;
  localparam real HOST_PERIOD_NS = 20.0;
  localparam real HOST_OFFSET_NS = 3.7;
  localparam int  RESET_CYCLES   = 10;
  localparam int  SETTLE_CYCLES  = 2;

  // ----------------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------------

  logic       clk           = 1'b0;
  logic       rst_n         = 1'b0;
  logic       host_clk      = 1'b0;
  logic       host_rst_n    = 1'b0;
  logic [7:0] host_rx_data  = 8'h00;
  logic       host_rx_valid = 1'b0;
  wire        host_rx_ready;
  wire  [7:0] host_tx_data;
  wire        host_tx_valid;
  logic       gps_strobe    = 1'b0;
  logic       test_mode     = 1'b1;
  logic       scan_en       = 1'b1;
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

  // Netlist probes: converter_clock, reset_n (one bit per reset mux) and
  // memory_enable (one bit per memory enable pin)
  `include "scan_shift_probes.svh"

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // The host clock keeps running, so a branch that missed its test clock mux
  // shifts at the wrong rate.
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(HOST_OFFSET_NS);
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  // ----------------------------------------------------------------------------
  // Converter clock, memory enable and reset watch
  // ----------------------------------------------------------------------------

  int converter_faults = 0;
  int memory_faults    = 0;
  int reset_faults     = 0;
  bit released         = 1'b0;
  bit watching         = 1'b0;

  task automatic look_converter();
    if (watching && converter_clock !== 1'b0) begin
      if (converter_faults < 5)
        $display("SCAN_SHIFT ERROR converter clock pin is %b at %0.1f ns", converter_clock, $realtime);
      converter_faults++;
    end
  endtask

  task automatic look_memories();
    if (watching && memory_enable !== '0) begin
      if (memory_faults < 5)
        $display("SCAN_SHIFT ERROR memory enable pins are %b at %0.1f ns", memory_enable, $realtime);
      memory_faults++;
    end
  endtask

  task automatic look_resets();
    if (released && reset_n !== '1) begin
      if (reset_faults < 5)
        $display("SCAN_SHIFT ERROR reset mux outputs are %b after release at %0.1f ns", reset_n, $realtime);
      reset_faults++;
    end
  endtask

  always @(converter_clock) look_converter();
  always @(memory_enable) look_memories();
  always @(reset_n) look_resets();

  always @(negedge clk) begin
    look_converter();
    look_memories();
    look_resets();
  end

  // ----------------------------------------------------------------------------
  // Reset, then shift
  // ----------------------------------------------------------------------------

  int     bits;
  int     seed;
  int     file;
  string  streams;
  integer state;

  initial begin
    if (!$value$plusargs("bits=%d", bits) || !$value$plusargs("seed=%d", seed)
        || !$value$plusargs("streams=%s", streams)) begin
      $display("SCAN_SHIFT FAIL missing +bits, +seed or +streams");
      $finish;
    end
    file = $fopen(streams, "w");
    if (file == 0) begin
      $display("SCAN_SHIFT FAIL cannot write %s", streams);
      $finish;
    end
    state = seed;

    // Both resets asserted with test_mode high from the start
    #1.0;
    watching = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    if (reset_n !== '0) begin
      $display("SCAN_SHIFT ERROR reset mux outputs are %b during reset", reset_n);
      reset_faults++;
    end
    rst_n      = 1'b1;
    host_rst_n = 1'b1;
    #1.0;
    released = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // One bit a cycle into every chain: scan_out is read at the falling edge
    // before the next bit goes in, so bit k reaches scan_out at cycle k + length.
    for (int cycle = 0; cycle < bits; cycle++) begin
      @(negedge clk);
      scan_in = 4'($random(state));
      $fdisplay(file, "%0d %b %b", cycle, scan_in, scan_out);
    end
    $fclose(file);

    if (converter_faults == 0 && memory_faults == 0 && reset_faults == 0) begin
      $display("SCAN_SHIFT PASS converter clock held low, memories disabled and resets released for %0d cycles",
               bits);
    end else begin
      $display("SCAN_SHIFT FAIL converter clock pin not 0 at %0d checks, memory enables not 0 at %0d checks, resets wrong at %0d checks",
               converter_faults, memory_faults, reset_faults);
    end
    $display("SCAN_SHIFT DONE %0d cycles", bits);
    $finish;
  end

endmodule

