// ----------------------------------------------------------------------------
// search_control.sv  Search queue and pass sequencing
// ----------------------------------------------------------------------------

module search_control #(
  parameter int SLICES = 8
) (
  input  logic        clk,
  input  logic        clk_control,
  input  logic        rst_n,

  input  logic        search_push,
  input  logic [7:0]  search_id,
  input  logic [15:0] search_base,
  input  logic [6:0]  search_windows,
  input  logic [4:0]  search_coherent,
  input  logic [7:0]  search_intervals,
  input  logic [4:0]  search_shift,
  output logic [2:0]  queue_count,
  output logic        queue_full,
  output logic        search_running,
  output logic [15:0] pass_cycles,

  output logic        report_request,
  output logic        report_kind,
  output logic [7:0]  report_id,
  output logic [21:0] report_stamp,
  input  logic        report_done,
  input  logic        search_done,
  output logic        sorter_clear,

  input  logic [1:0]  buffer_ready,
  input  logic        buffer_older,
  input  logic [21:0] buffer_stamp0,
  input  logic [21:0] buffer_stamp1,
  input  logic [2:0]  buffer_length0,
  input  logic [2:0]  buffer_length1,
  output logic [1:0]  buffer_release,

  output logic        pass_issue,
  output logic        pass_buffer,
  output logic [11:0] pass_sample,
  output logic [14:0] pass_chip,
  input  logic        sample_start,
  input  logic        pass_end,
  input  logic        corr_start,

  output logic        desc_push,
  output logic        desc_first_segment,
  output logic        desc_last_segment,
  output logic        desc_first_interval,
  output logic        desc_last_interval,
  output logic        desc_first_window,
  output logic        desc_last_window,
  output logic [4:0]  desc_shift,
  output logic [15:0] desc_offset,
  output logic [5:0]  desc_phase,
  input  logic        desc_full,

  output logic        search_clock_on,
  output logic        pn_clock_on,
  output logic        active
);

  localparam int SEGMENT_SAMPLES = 24 * SLICES;
  localparam int SEGMENT_CHIPS   = 12 * SLICES;
  localparam int DIVIDE_STEPS    = 22;

  // ----------------------------------------------------------------------------
  // Search queue
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  id;
    logic [15:0] base;
    logic [6:0]  windows;
    logic [4:0]  coherent;
    logic [7:0]  intervals;
    logic [4:0]  shift;
  } settings_t;

  typedef enum logic [3:0] {
    IDLE,
    START,
    SNAPSHOT,
    DIVIDE,
    INTERVAL,
    CHIP,
    ISSUE,
    ADVANCE,
    FINISH,
    DRAIN,
    REPORT
  } state_t;

  state_t              state;
  state_t              state_next;
  settings_t [3:0]     queue_entry;
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic                pop;

  assign pop = state == IDLE && queue_count != 3'd0;

  // The packet unit pushes only while queue_full is low
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      queue_entry   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (search_push) begin
        queue_entry[write_pointer] <= {search_id, search_base, search_windows,
                                       search_coherent, search_intervals, search_shift};
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // Ungated, as the count and the state decide whether the gate opens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(search_push) - 3'(pop);
    end
  end

  assign queue_full     = queue_count[2];
  assign search_running = state != IDLE;

  // ----------------------------------------------------------------------------
  // Running search
  // ----------------------------------------------------------------------------

  settings_t   run;
  logic [12:0] span;
  logic [14:0] span_triple;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      run         <= '0;
      span        <= '0;
      span_triple <= '0;
    end else if (pop) begin
      run <= queue_entry[read_pointer];
    end else if (state == START) begin
      span        <= 13'(SEGMENT_SAMPLES) * 13'(run.coherent) + 13'd1023;
      span_triple <= 15'(3 * SEGMENT_SAMPLES) * 15'(run.coherent) + 15'd3069;
    end
  end

  // ----------------------------------------------------------------------------
  // Snapshot choice
  // ----------------------------------------------------------------------------

  // A released buffer stays held until capture drops its ready flag, so that
  // a stale ready is never taken for a new snapshot.
  logic [1:0]  held;
  logic [1:0]  eligible;
  logic        chosen;
  logic [2:0]  chosen_code;
  logic [3:0]  chosen_units;
  logic [12:0] chosen_length;
  logic [21:0] chosen_stamp;
  logic [1:0]  chosen_intervals;
  logic        acquire;

  assign eligible         = buffer_ready & ~held;
  assign chosen           = eligible == 2'b11 ? buffer_older : eligible[1];
  assign chosen_code      = chosen ? buffer_length1 : buffer_length0;
  assign chosen_stamp     = chosen ? buffer_stamp1 : buffer_stamp0;
  assign chosen_units     = (chosen_code > 3'd5 ? 4'd5 : {1'b0, chosen_code}) + 4'd3;
  assign chosen_length    = {chosen_units, 9'd0};
  assign chosen_intervals = 2'(chosen_length >= span)
                          + 2'(14'(chosen_length) >= {span, 1'b0})
                          + 2'(15'(chosen_length) >= span_triple);
  assign acquire          = state == SNAPSHOT && eligible != 2'b00;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held[0] <= acquire && !chosen || held[0] && buffer_ready[0];
      held[1] <= acquire && chosen || held[1] && buffer_ready[1];
    end
  end

  // ----------------------------------------------------------------------------
  // Pass sequence
  // ----------------------------------------------------------------------------

  logic        snapshot_buffer;
  logic [1:0]  snapshot_intervals;
  logic        snapshot_fresh;
  logic        first_snapshot;
  logic        single_snapshot;
  logic [21:0] quotient;
  logic [5:0]  remainder;
  logic [6:0]  trial;
  logic [4:0]  divide_count;
  logic [5:0]  window;
  logic [7:0]  interval;
  logic [3:0]  segment;
  logic [1:0]  slot;
  logic [15:0] window_offset;
  logic [11:0] interval_sample;
  logic [15:0] offset_difference;
  logic [15:0] chip_double;
  logic [11:0] segment_sample;
  logic [14:0] segment_chip;
  logic [7:0]  drain_count;
  logic        slot_full;
  logic        pass_running;
  logic        tag_in_filter;
  logic        issue;
  logic        rejected;
  logic        segment_last;
  logic        interval_last;
  logic        window_last;
  logic        slot_last;
  logic        release_after;
  logic        drained;
  logic        odd_start;
  logic        search_end;

  assign trial         = {remainder, quotient[21]};
  assign chip_double   = offset_difference + 16'(segment_sample);
  assign segment_last  = segment == 4'(run.coherent - 5'd1);
  assign interval_last = interval == run.intervals - 8'd1;
  assign window_last   = 7'(window) == run.windows - 7'd1;
  assign slot_last     = slot == snapshot_intervals - 2'd1;
  assign issue         = state == ISSUE && !slot_full && !desc_full;
  assign rejected      = state == DIVIDE && divide_count == 5'd0 && snapshot_intervals == 2'd0;
  assign odd_start     = quotient[0] ^ interval_sample[0] ^ window_offset[0];
  assign drained       = !slot_full && !pass_running && !tag_in_filter;
  assign search_end    = state == FINISH && search_done || state == DRAIN && drained && drain_count == 8'hFF;

  // One snapshot serves every window when it holds all K intervals; otherwise
  // each window releases a snapshot after its last interval there.
  assign release_after = segment_last
                      && (single_snapshot ? interval_last && window_last : slot_last || interval_last);

  // State transitions
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pop) begin
          state_next = START;
        end
      end
      START: begin
        state_next = SNAPSHOT;
      end
      SNAPSHOT: begin
        if (acquire) begin
          state_next = DIVIDE;
        end
      end
      DIVIDE: begin
        if (divide_count == 5'd0 && rejected) begin
          state_next = DRAIN;
        end else if (divide_count == 5'd0) begin
          state_next = INTERVAL;
        end
      end
      INTERVAL: begin
        state_next = CHIP;
      end
      CHIP: begin
        state_next = ISSUE;
      end
      ISSUE: begin
        if (issue) begin
          state_next = ADVANCE;
        end
      end
      ADVANCE: begin
        if (!segment_last) begin
          state_next = ISSUE;
        end else if (!interval_last && !single_snapshot && slot_last) begin
          state_next = SNAPSHOT;
        end else if (!interval_last) begin
          state_next = INTERVAL;
        end else if (!window_last && single_snapshot) begin
          state_next = INTERVAL;
        end else if (!window_last) begin
          state_next = SNAPSHOT;
        end else begin
          state_next = FINISH;
        end
      end
      FINISH, DRAIN: begin
        if (search_end) begin
          state_next = REPORT;
        end
      end
      REPORT: begin
        if (report_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Ungated, so that a queued search is seen while the gate is closed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Search registers, which change only outside IDLE
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_buffer    <= 1'b0;
      snapshot_intervals <= '0;
      snapshot_fresh     <= 1'b0;
      first_snapshot     <= 1'b0;
      single_snapshot    <= 1'b0;
      quotient           <= '0;
      remainder          <= '0;
      divide_count       <= '0;
      window             <= '0;
      interval           <= '0;
      segment            <= '0;
      slot               <= '0;
      window_offset      <= '0;
      interval_sample    <= '0;
      offset_difference  <= '0;
      segment_sample     <= '0;
      segment_chip       <= '0;
      drain_count        <= '0;
      report_kind        <= 1'b0;
      report_stamp       <= '0;
    end else begin
      case (state)
        START: begin
          window         <= '0;
          interval       <= '0;
          segment        <= '0;
          window_offset  <= run.base;
          first_snapshot <= 1'b1;
        end

        // Oldest ready buffer that this search does not hold
        SNAPSHOT: begin
          if (acquire) begin
            snapshot_buffer    <= chosen;
            snapshot_intervals <= chosen_intervals;
            snapshot_fresh     <= 1'b1;
            quotient           <= chosen_stamp + 22'd24;
            remainder          <= '0;
            divide_count       <= 5'(DIVIDE_STEPS - 1);
            slot               <= '0;
            interval_sample    <= '0;
            if (first_snapshot) begin
              first_snapshot  <= 1'b0;
              single_snapshot <= run.intervals <= 8'(chosen_intervals);
              report_stamp    <= chosen_stamp;
            end
          end
        end

        // Stamp plus 24 over 48, one quotient bit a cycle: the quotient
        // gives p0 and the remainder the phase
        DIVIDE: begin
          quotient     <= {quotient[20:0], trial >= 7'd48};
          remainder    <= trial >= 7'd48 ? 6'(trial - 7'd48) : trial[5:0];
          divide_count <= divide_count - 5'd1;
          if (divide_count == 5'd0) begin
            drain_count <= '0;
            report_kind <= rejected;
          end
        end

        INTERVAL: begin
          segment_sample    <= interval_sample + 12'(odd_start);
          offset_difference <= quotient[15:0] - window_offset;
        end

        CHIP: begin
          segment_chip <= chip_double[15:1];
        end

        // The pass command and descriptor are presented in this state
        ADVANCE: begin
          snapshot_fresh <= 1'b0;
          if (!segment_last) begin
            segment        <= segment + 4'd1;
            segment_sample <= segment_sample + 12'(SEGMENT_SAMPLES);
            segment_chip   <= segment_chip + 15'(SEGMENT_CHIPS);
          end else begin
            segment <= '0;
            if (!interval_last) begin
              interval <= interval + 8'd1;
              if (single_snapshot || !slot_last) begin
                slot            <= slot + 2'd1;
                interval_sample <= interval_sample + span[11:0];
              end
            end else begin
              interval <= '0;
              if (!window_last) begin
                window        <= window + 6'd1;
                window_offset <= window_offset + 16'd1024;
                if (single_snapshot) begin
                  slot            <= '0;
                  interval_sample <= '0;
                end
              end
            end
          end
        end

        // Passes already issued run out, and 256 more cycles cover the
        // filter's last outputs and the accumulator and sorter pipelines.
        // Their energies then reach the sorter before the REJECT is
        // requested, so that the sorter clear removes them.
        DRAIN: begin
          if (drained) begin
            drain_count <= drain_count + 8'd1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign report_request = state == REPORT;
  assign report_id      = run.id;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      sorter_clear <= 1'b0;
    end else begin
      sorter_clear <= state == REPORT && report_done;
    end
  end

  // ----------------------------------------------------------------------------
  // Pass command and descriptor
  // ----------------------------------------------------------------------------

  assign pass_issue          = state == ADVANCE;
  assign pass_buffer         = snapshot_buffer;
  assign pass_sample         = segment_sample;
  assign pass_chip           = segment_chip;

  assign desc_push           = state == ADVANCE;
  assign desc_first_segment  = segment == 4'd0;
  assign desc_last_segment   = segment_last;
  assign desc_first_interval = interval == 8'd0;
  assign desc_last_interval  = interval_last;
  assign desc_first_window   = window == 6'd0;
  assign desc_last_window    = window_last;
  assign desc_shift          = run.shift;
  assign desc_offset         = window_offset;
  assign desc_phase          = remainder;

  // ----------------------------------------------------------------------------
  // Passes in flight
  // ----------------------------------------------------------------------------

  // The slot holds the pass issued and not yet started, the current pass is
  // the one being replayed, and the tag is that pass's mark in the filter.
  logic slot_first;
  logic slot_release;
  logic slot_buffer;
  logic current_release;
  logic current_buffer;
  logic slot_full_next;
  logic tag_next;

  assign slot_full_next = state == ADVANCE || slot_full && !sample_start;
  assign tag_next       = sample_start || tag_in_filter && !corr_start;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      slot_full       <= 1'b0;
      slot_first      <= 1'b0;
      slot_release    <= 1'b0;
      slot_buffer     <= 1'b0;
      current_release <= 1'b0;
      current_buffer  <= 1'b0;
      pass_running    <= 1'b0;
      tag_in_filter   <= 1'b0;
      buffer_release  <= '0;
    end else begin
      slot_full     <= slot_full_next;
      tag_in_filter <= tag_next;

      if (state == ADVANCE) begin
        slot_first   <= snapshot_fresh;
        slot_release <= release_after;
        slot_buffer  <= snapshot_buffer;
      end

      if (sample_start) begin
        current_release <= slot_release;
        current_buffer  <= slot_buffer;
        pass_running    <= 1'b1;
      end else if (pass_end) begin
        pass_running <= 1'b0;
      end

      buffer_release[0] <= pass_end && current_release && !current_buffer || rejected && !snapshot_buffer;
      buffer_release[1] <= pass_end && current_release && current_buffer || rejected && snapshot_buffer;
    end
  end

  // ----------------------------------------------------------------------------
  // Pass interval measurement
  // ----------------------------------------------------------------------------

  logic [15:0] pass_timer;
  logic [15:0] pass_longest;

  // The timer stops in IDLE, where no start compares it: the first pass of a
  // search always comes from a fresh snapshot.
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      pass_timer   <= '0;
      pass_longest <= '0;
      pass_cycles  <= '0;
    end else begin
      if (sample_start) begin
        pass_timer <= 16'd1;
      end else if (pass_timer != 16'hFFFF && state != IDLE) begin
        pass_timer <= pass_timer + 16'd1;
      end

      if (state == START) begin
        pass_longest <= '0;
      end else if (sample_start && !slot_first && pass_timer > pass_longest) begin
        pass_longest <= pass_timer;
      end

      if (search_end) begin
        pass_cycles <= pass_longest;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Clock enables
  // ----------------------------------------------------------------------------

  // Both enables are registered and rise at least one cycle before the
  // gated logic first acts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_clock_on <= 1'b0;
      pn_clock_on     <= 1'b0;
    end else begin
      search_clock_on <= queue_count != 3'd0 || state != IDLE;
      pn_clock_on     <= issue || slot_full_next || tag_next;
    end
  end

  // Next-state activity for the control gate. Outside IDLE anything may
  // move; in IDLE only a pop, a push, a held buffer, a pulse still high or a
  // pass event from the search branch, whose registers hold while its own
  // gate is closed.
  assign active = state != IDLE
               || queue_count != 3'd0
               || search_push
               || held != 2'b00
               || sorter_clear
               || slot_full
               || tag_in_filter
               || sample_start
               || pass_end
               || buffer_release != 2'b00
               || search_clock_on;

endmodule
