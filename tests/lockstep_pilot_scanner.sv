// ----------------------------------------------------------------------------
// lockstep_pilot_scanner.sv  Current and release RTL compared pin by pin
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Stands in for the chip under the locked bench, which sees the current
// copy's outputs. scripts/lockstep.py builds both copies with every module
// name prefixed by current_ or reference_, so the two never share a module
// apart from the kit's cells and the converter model.
module pilot_scanner (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       host_clk,
  input  wire       host_rst_n,

  input  wire [7:0] host_rx_data,
  input  wire       host_rx_valid,
  output wire       host_rx_ready,
  output wire [7:0] host_tx_data,
  output wire       host_tx_valid,

  input  wire       gps_strobe,

  inout  wire       adc_vin_i_p,
  inout  wire       adc_vin_i_n,
  inout  wire       adc_vin_q_p,
  inout  wire       adc_vin_q_n,
  inout  wire       adc_vref_p,
  inout  wire       adc_vref_n,
  inout  wire [1:0] adc_avdd,
  inout  wire [1:0] adc_avss,

  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // ----------------------------------------------------------------------------
  // Copies
  // ----------------------------------------------------------------------------

  wire       current_rx_ready;
  wire [7:0] current_tx_data;
  wire       current_tx_valid;
  wire [3:0] current_scan_out;
  wire       reference_rx_ready;
  wire [7:0] reference_tx_data;
  wire       reference_tx_valid;
  wire [3:0] reference_scan_out;

  current_pilot_scanner u_current (
    .clk           (clk),
    .rst_n         (rst_n),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (current_rx_ready),
    .host_tx_data  (current_tx_data),
    .host_tx_valid (current_tx_valid),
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
    .scan_out      (current_scan_out)
  );

  reference_pilot_scanner u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (reference_rx_ready),
    .host_tx_data  (reference_tx_data),
    .host_tx_valid (reference_tx_valid),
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
    .scan_out      (reference_scan_out)
  );

  assign host_rx_ready = current_rx_ready;
  assign host_tx_data  = current_tx_data;
  assign host_tx_valid = current_tx_valid;
  assign scan_out      = current_scan_out;

  // Each copy drives a converter model of its own, so each converter clock
  // is compared as well as the pins.
  wire current_converter_clock   = u_current.u_dual_adc.clk;
  wire reference_converter_clock = u_reference.u_dual_adc.clk;

  // ----------------------------------------------------------------------------
  // Position of the byte on each copy's transmit pins
  // ----------------------------------------------------------------------------

  localparam logic [7:0] IDENT_TYPE     = 8'h84;
  localparam int         REVISION_INDEX = 3;
  localparam int         CHECK_INDEX    = 4;
  localparam int         CURRENT        = 0;
  localparam int         REFERENCE      = 1;

  // Per copy: bytes of the packet already taken, its type, and whether the
  // byte last taken was IDENT's revision or check byte (with its value)
  int         sent       [2] = '{0, 0};
  logic [7:0] kind       [2] = '{8'h00, 8'h00};
  bit         held_aside [2] = '{1'b0, 1'b0};
  logic [7:0] held_value [2] = '{8'h00, 8'h00};

  function automatic bit valid_of(input int copy);
    return copy == CURRENT ? current_tx_valid : reference_tx_valid;
  endfunction

  function automatic logic [7:0] data_of(input int copy);
    return copy == CURRENT ? current_tx_data : reference_tx_data;
  endfunction

  function automatic bit ident_byte(input int copy);
    return sent[copy] > 0 && kind[copy] == IDENT_TYPE && (sent[copy] == REVISION_INDEX || sent[copy] == CHECK_INDEX);
  endfunction

  // The data pins keep the last byte after valid falls, until the next
  // packet's first byte or a reset, so an IDENT's check byte stays there.
  function automatic bit aside_of(input int copy);
    if (valid_of(copy)) return ident_byte(copy);
    return held_aside[copy] && data_of(copy) == held_value[copy];
  endfunction

  function automatic bit set_aside();
    return aside_of(CURRENT) && aside_of(REFERENCE);
  endfunction

  // ----------------------------------------------------------------------------
  // Compare at every edge of each clock
  // ----------------------------------------------------------------------------

  // Values are read as the edge is seen, before any register behind it has
  // changed, so each sample holds what settled since the last edge.
  bit      armed          = 1'b0;
  realtime armed_time     = 0;
  longint  armed_cycle    = 0;
  bit      last_clk       = 1'b0;
  bit      last_host_clk  = 1'b0;
  longint  clk_cycles     = 0;
  longint  host_cycles    = 0;
  longint  samples        = 0;
  longint  differences    = 0;
  longint  bytes_aside    = 0;
  longint  bytes_unequal  = 0;
  longint  ident_replies  = 0;
  longint  samples_aside  = 0;
  longint  samples_held   = 0;

  // Converter clock at a core reset
  // From release 2.0 a high phase that rst_n meets lasts its 12 clk cycles,
  // where release 1.2 ended it at once. A difference is set aside only while
  // the current copy holds that phase: both clocks high at the last sample
  // before rst_n fell, the current one high at every sample since, and at
  // most 12 clk cycles after rst_n fell.
  localparam int KEPT_PHASE_CYCLES = 12;

  logic    last_rst_n              = 1'b1;
  logic    last_current_clock      = 1'b0;
  logic    last_reference_clock    = 1'b0;
  bit      phase_kept              = 1'b0;
  longint  reset_cycle             = 0;
  longint  clock_samples_aside     = 0;
  longint  kept_phases             = 0;

  function automatic bit clock_aside();
    return phase_kept && current_converter_clock === 1'b1 && reference_converter_clock === 1'b0 &&
           clk_cycles - reset_cycle <= KEPT_PHASE_CYCLES;
  endfunction

  task automatic track_reset();
    if (last_rst_n === 1'b1 && rst_n === 1'b0) begin
      phase_kept  = last_current_clock === 1'b1 && last_reference_clock === 1'b1;
      reset_cycle = clk_cycles;
      if (phase_kept) kept_phases++;
    end
    if (current_converter_clock !== 1'b1) phase_kept = 1'b0;
    last_rst_n           = rst_n;
    last_current_clock   = current_converter_clock;
    last_reference_clock = reference_converter_clock;
  endtask

  task automatic report(input string pin, input logic [7:0] current, input logic [7:0] reference);
    $display("LOCKSTEP DIFF at %0.3f ns, clk cycle %0d, host_clk cycle %0d, pin %s: current 0x%0h, reference 0x%0h",
             $realtime, clk_cycles, host_cycles, pin, current, reference);
    differences++;
  endtask

  task automatic compare();
    samples++;
    if (current_rx_ready !== reference_rx_ready) report("host_rx_ready", 8'(current_rx_ready), 8'(reference_rx_ready));
    if (current_tx_valid !== reference_tx_valid) report("host_tx_valid", 8'(current_tx_valid), 8'(reference_tx_valid));
    if (set_aside()) begin
      samples_aside++;
      if (!current_tx_valid) samples_held++;
    end else if (current_tx_data !== reference_tx_data) begin
      report("host_tx_data", current_tx_data, reference_tx_data);
    end
    if (current_scan_out !== reference_scan_out) report("scan_out", 8'(current_scan_out), 8'(reference_scan_out));
    if (clock_aside())
      clock_samples_aside++;
    else if (current_converter_clock !== reference_converter_clock)
      report("u_dual_adc.clk", 8'(current_converter_clock), 8'(reference_converter_clock));
  endtask

  // At the link's rising edge the byte on the pins is taken by the host
  task automatic byte_taken();
    if (valid_of(CURRENT) && valid_of(REFERENCE) && set_aside()) begin
      bytes_aside++;
      if (current_tx_data !== reference_tx_data) bytes_unequal++;
    end
    if (current_tx_valid && sent[CURRENT] == 0 && current_tx_data == IDENT_TYPE) ident_replies++;
    for (int copy = 0; copy < 2; copy++) begin
      if (valid_of(copy)) begin
        if (sent[copy] == 0) kind[copy] = data_of(copy);
        held_aside[copy] = ident_byte(copy);
        held_value[copy] = data_of(copy);
        sent[copy]++;
      end else begin
        sent[copy] = 0;
      end
    end
  endtask

  always @(posedge clk or negedge clk or posedge host_clk or negedge host_clk) begin
    bit clk_rose;
    bit host_rose;
    clk_rose      = clk && !last_clk;
    host_rose     = host_clk && !last_host_clk;
    last_clk      = clk;
    last_host_clk = host_clk;
    if (clk_rose) clk_cycles++;
    if (host_rose) host_cycles++;

    // Every output register is cleared by rst_n, and from a random start the
    // two copies differ until then.
    if (!armed && !rst_n) begin
      armed       = 1'b1;
      armed_time  = $realtime;
      armed_cycle = clk_cycles;
    end

    if (armed) begin
      track_reset();
      compare();
      if (differences > 0) begin
        $display("LOCKSTEP FAIL: the copies differ at a pin");
        $finish;
      end
    end

    // In test mode the chip's host side runs from clk
    if (test_mode ? clk_rose : host_rose) byte_taken();
  end

  final begin
    $display("LOCKSTEP compared %0d samples from %0.3f ns (clk cycle %0d) to %0.3f ns (clk cycle %0d), %0d differences",
             samples, armed_time, armed_cycle, $realtime, clk_cycles, differences);
    $display("LOCKSTEP set aside %0d IDENT bytes (revision and check) in %0d IDENT replies, %0d of them unequal",
             bytes_aside, ident_replies, bytes_unequal);
    $display("LOCKSTEP host_tx_data set aside at %0d samples, %0d of them with the byte held after its packet",
             samples_aside, samples_held);
    $display("LOCKSTEP u_dual_adc.clk set aside at %0d samples, in %0d high phases that rst_n met",
             clock_samples_aside, kept_phases);
  end

endmodule
