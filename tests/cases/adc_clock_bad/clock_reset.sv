// ----------------------------------------------------------------------------
// clock_reset.sv  Clocks, resets, sample phase and converter divider
// ----------------------------------------------------------------------------

module clock_reset (
  input  logic        clk,
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        host_rst_n,
  input  logic        gps_strobe,
  input  logic        test_mode,

  input  logic        capture_run,
  input  logic        search_clock_on,
  input  logic        pn_clock_on,

  input  logic        link_active,
  input  logic        search_active,
  input  logic        capture_active,
  input  logic        buffer_active,
  input  logic        rx_waiting,
  input  logic        host_active,
  input  logic        tx_waiting,

  output logic        clk_core,
  output logic        clk_control,
  output logic        clk_search,
  output logic        clk_capture,
  output logic        clk_pn,
  output logic        clk_host,
  output logic        clk_link,
  output logic        clk_adc,
  output logic        adc_clk,

  output logic        rst_core_n,
  output logic        rst_host_n,
  output logic        host_clear,

  output logic [21:0] phase_count,
  output logic        phase_jump,
  output logic        strobe_taken,
  output logic [4:0]  adc_phase,
  output logic        adc_first
);

  localparam logic [21:0] PHASE_LAST  = 22'd3145727;
  localparam logic [5:0]  MOD48_LAST  = 6'd47;
  localparam logic [4:0]  ADC_LAST    = 5'd23;
  localparam logic [4:0]  ADC_FALL    = 5'd11;

  assign clk_core = clk;

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------

  logic core_reset_sync_n;

  synchronizer u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_reset_sync_n)
  );

  reset_mux u_core_reset_mux (
    .rst_a_n   (core_reset_sync_n),
    .rst_b_n   (rst_n),
    .select    (test_mode),
    .rst_out_n (rst_core_n)
  );

  // ----------------------------------------------------------------------------
  // Host clock and reset
  // ----------------------------------------------------------------------------

  logic host_reset_raw_n;
  logic host_reset_sync_n;
  logic host_reset_seen_n;

  clock_mux u_host_clock_mux (
    .clk_a   (host_clk),
    .clk_b   (clk),
    .select  (test_mode),
    .clk_out (clk_host)
  );

  assign host_reset_raw_n = rst_n & host_rst_n;

  synchronizer u_host_reset_sync (
    .clk   (clk_host),
    .rst_n (host_reset_raw_n),
    .d     (1'b1),
    .q     (host_reset_sync_n)
  );

  reset_mux u_host_reset_mux (
    .rst_a_n   (host_reset_sync_n),
    .rst_b_n   (rst_n),
    .select    (test_mode),
    .rst_out_n (rst_host_n)
  );

  // ----------------------------------------------------------------------------
  // Host gate
  // ----------------------------------------------------------------------------

  // As the control gate: registered next-state activity of the host side,
  // the transmit FIFO's not-empty from its synchronized pointer directly,
  // and three more edges after the host side's reset.
  logic       host_enable;
  logic [2:0] host_window;
  logic       host_clock_enable;

  always_ff @(posedge clk_host or negedge rst_host_n) begin : p_host_enable
    if (!rst_host_n) begin
      host_enable <= 1'b1;
      host_window <= '1;
    end else begin
      host_enable <= host_active;
      host_window <= {host_window[1:0], 1'b0};
    end
  end

  assign host_clock_enable = host_enable | tx_waiting | (host_window != 3'b000) | ~rst_host_n;

  clock_gate u_host_gate (
    .clk_in      (clk_host),
    .enable      (host_clock_enable),
    .test_enable (test_mode),
    .clk_out     (clk_link)
  );

  // Host reset as a synchronous clear of the clk side of the link
  synchronizer u_host_clear_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (host_rst_n),
    .q     (host_reset_seen_n)
  );

  assign host_clear = ~host_reset_seen_n;

  // ----------------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------------

  logic adc_running;
  logic in_reset;
  logic search_clock_enable;
  logic pn_clock_enable;
  logic capture_clock_enable;

  // Every gated branch runs while the core reset is low. A reset synchronizer
  // that powers up already low gives no reset edge, so registers behind a
  // closed gate would otherwise never see the reset.
  assign in_reset = ~rst_core_n;

  // The divider keeps its clock until it has finished its period
  assign search_clock_enable  = search_clock_on | in_reset;
  assign pn_clock_enable      = pn_clock_on | in_reset;
  assign capture_clock_enable = capture_run | adc_running | in_reset;

  clock_gate u_search_gate (
    .clk_in      (clk),
    .enable      (search_clock_enable),
    .test_enable (test_mode),
    .clk_out     (clk_search)
  );

  clock_gate u_pn_gate (
    .clk_in      (clk),
    .enable      (pn_clock_enable),
    .test_enable (test_mode),
    .clk_out     (clk_pn)
  );

  clock_gate u_capture_gate (
    .clk_in      (clk),
    .enable      (capture_clock_enable),
    .test_enable (test_mode),
    .clk_out     (clk_capture)
  );

  // ----------------------------------------------------------------------------
  // Control gate
  // ----------------------------------------------------------------------------

  // The enable register takes the next-state activity of every register that
  // the gate clocks, so it is high in each cycle before an edge at which one
  // of them would change. A byte shown by the receive FIFO's synchronized
  // pointer and the host reset's clear come from synchronizer outputs, whose
  // next-state values are first stages, and open the gate directly. After a
  // reset or clear the gate stays open for three more edges.
  logic       control_enable;
  logic [2:0] control_window;
  logic       control_clock_enable;

  always_ff @(posedge clk_core or negedge rst_core_n) begin : p_control_enable
    if (!rst_core_n) begin
      control_enable <= 1'b1;
      control_window <= '1;
    end else begin
      control_enable <= link_active | search_active | capture_active | buffer_active | adc_running;
      control_window <= host_clear ? 3'b111 : {control_window[1:0], 1'b0};
    end
  end

  assign control_clock_enable = control_enable | rx_waiting | host_clear | (control_window != 3'b000) | in_reset;

  clock_gate u_control_gate (
    .clk_in      (clk),
    .enable      (control_clock_enable),
    .test_enable (test_mode),
    .clk_out     (clk_control)
  );

  // ----------------------------------------------------------------------------
  // Sample-phase counter
  // ----------------------------------------------------------------------------

  logic       strobe_sync;
  logic       strobe_prev;
  logic       strobe_edge;
  logic       phase_wrap;
  logic [5:0] phase_mod48;

  synchronizer u_strobe_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (gps_strobe),
    .q     (strobe_sync)
  );

  assign strobe_edge  = strobe_sync & ~strobe_prev;
  assign strobe_taken = strobe_edge;
  assign phase_wrap  = phase_count == PHASE_LAST;

  always_ff @(posedge clk_core or negedge rst_core_n) begin : p_phase
    if (!rst_core_n) begin
      strobe_prev <= 1'b0;
      phase_count <= '0;
      phase_mod48 <= '0;
      phase_jump  <= 1'b0;
    end else begin
      strobe_prev <= strobe_sync;
      phase_jump  <= strobe_edge & ~phase_wrap;

      if (strobe_edge || phase_wrap) begin
        phase_count <= '0;
      end else begin
        phase_count <= phase_count + 22'd1;
      end

      if (strobe_edge || phase_mod48 == MOD48_LAST) begin
        phase_mod48 <= '0;
      end else begin
        phase_mod48 <= phase_mod48 + 6'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Converter divider
  // ----------------------------------------------------------------------------

  // adc_phase rests at 23 with adc_clk low, so a start is the step from 23 to 0.
  // Once capture drops the period runs out, so the converter never sees a
  // short pulse; a start then needs the counter to reach a multiple of 48.
  logic adc_clk_q;
  logic adc_stopping;
  logic period_end;
  logic winding;
  logic start_allowed;
  logic adc_start;

  assign period_end    = adc_phase == ADC_LAST;
  assign winding       = adc_stopping | ~capture_run;
  assign start_allowed = strobe_edge | (phase_mod48 == MOD48_LAST);
  assign adc_start     = capture_run & start_allowed & period_end & (~adc_running | adc_stopping);

  always_ff @(posedge clk_capture or negedge rst_core_n) begin : p_divider
    if (!rst_core_n) begin
      adc_phase    <= ADC_LAST;
      adc_clk_q    <= 1'b0;
      adc_running  <= 1'b0;
      adc_stopping <= 1'b0;
      adc_first    <= 1'b0;
    end else if (adc_start) begin
      adc_phase    <= '0;
      adc_clk_q    <= 1'b1;
      adc_running  <= 1'b1;
      adc_stopping <= 1'b0;
      adc_first    <= 1'b1;
    end else if (adc_running && period_end && winding) begin
      adc_running  <= 1'b0;
      adc_stopping <= 1'b0;
    end else if (adc_running) begin
      adc_stopping <= winding;
      adc_first    <= 1'b0;

      if (period_end) begin
        adc_phase <= '0;
        adc_clk_q <= 1'b1;
      end else begin
        adc_phase <= adc_phase + 5'd1;
      end

      if (adc_phase == ADC_FALL) begin
        adc_clk_q <= 1'b0;
      end
    end
  end

  // Fixed instance name: the generated clock is defined on its output
  sg13g2_and2_1 u_adc_clk_and (
    .A (adc_clk_q),
    .B (~test_mode),
    .X (adc_clk)
  );

  clock_mux u_adc_clock_mux (
    .clk_a   (adc_clk),
    .clk_b   (clk),
    .select  (test_mode),
    .clk_out (clk_adc)
  );

endmodule
