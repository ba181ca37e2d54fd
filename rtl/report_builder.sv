// ----------------------------------------------------------------------------
// report_builder.sv  REPORT, REJECT, STATUS and IDENT packets into the TX FIFO
// ----------------------------------------------------------------------------

module report_builder #(
  parameter int          ADDR_BITS   = 4,
  parameter logic [15:0] PART_NUMBER = 16'h5053
) (
  input  logic               clk,
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               strobe_taken,

  input  logic               reply_valid,
  input  logic               reply_status,
  input  logic               reply_ident,
  input  logic [7:0]         reply_id,
  input  logic [1:0]         reply_code,
  output logic               reply_take,

  input  logic               report_request,
  input  logic               report_kind,
  input  logic [7:0]         report_id,
  input  logic [21:0]        report_stamp,
  output logic               report_done,

  input  logic [4:0]         entry_count,
  output logic [3:0]         entry_index,
  input  logic [15:0]        entry_offset,
  input  logic [23:0]        entry_energy,
  input  logic [7:0]         entry_intervals,
  input  logic [5:0]         entry_phase,

  input  logic [7:0]         dropped_count,
  input  logic [2:0]         queue_count,
  input  logic               search_running,
  input  logic               capture_enabled,
  input  logic [1:0]         buffer_ready,
  input  logic [3:0]         agc_shift_next,
  input  logic [15:0]        pass_cycles,
  input  logic [7:0]         revision,

  output logic               fifo_write,
  output logic [8:0]         fifo_data,
  input  logic [ADDR_BITS:0] fifo_used,

  output logic               active
);

  // ----------------------------------------------------------------------------
  // Packet types
  // ----------------------------------------------------------------------------

  localparam logic [7:0] TYPE_REPORT = 8'h81;
  localparam logic [7:0] TYPE_REJECT = 8'h82;
  localparam logic [7:0] TYPE_STATUS = 8'h83;
  localparam logic [7:0] TYPE_IDENT  = 8'h84;

  localparam logic [7:0] CODE_SHORT_SNAPSHOT = 8'd4;

  logic        busy;
  logic [55:0] frame;
  logic [2:0]  frame_bytes;
  logic [4:0]  entries_left;
  logic [7:0]  checksum;
  logic        report_first;

  // ----------------------------------------------------------------------------
  // Job selection
  // ----------------------------------------------------------------------------

  // A report that was waiting before the parser raised its reply goes
  // first, so replies leave in the order of their causes.
  logic take_report;
  logic status_take;

  assign take_report = !busy && report_request && (report_first || !reply_valid);
  assign reply_take  = !busy && reply_valid && !take_report;
  assign status_take = reply_take && reply_status && !clear;

  // ----------------------------------------------------------------------------
  // Strobe seen flag
  // ----------------------------------------------------------------------------

  // A strobe taken at the edge of a STATUS take sets the flag again, so the
  // next STATUS reports it. The flag is ungated, since a strobe can come at
  // any time; status_take is low whenever the control gate can close.
  logic strobe_seen;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
    end else if (strobe_taken) begin
      strobe_seen <= 1'b1;
    end else if (status_take) begin
      strobe_seen <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Frame contents
  // ----------------------------------------------------------------------------

  logic [55:0] report_header;
  logic [55:0] reject_header;
  logic [55:0] status_frame;
  logic [55:0] ident_frame;
  logic [55:0] reply_reject_frame;
  logic [55:0] entry_frame;

  assign report_header = {TYPE_REPORT, report_id, 2'd0, report_stamp, 3'd0, entry_count, 8'd0};
  assign reject_header = {TYPE_REJECT, report_id, CODE_SHORT_SNAPSHOT, 32'd0};

  assign reply_reject_frame = {TYPE_REJECT, reply_id, 6'd0, reply_code, 32'd0};

  assign status_frame = {TYPE_STATUS,
                         dropped_count,
                         5'd0, queue_count,
                         3'd0, strobe_seen, buffer_ready, capture_enabled, search_running,
                         4'd0, agc_shift_next,
                         pass_cycles};

  // Each revision bit feeds only the load of its frame flop, so that its
  // tie pair can be placed beside one cell.
  assign ident_frame = {TYPE_IDENT, PART_NUMBER, revision, 24'd0};

  // The sorter reads slots past its count as zeros.
  assign entry_frame = {entry_offset, entry_energy, entry_intervals, 2'd0, entry_phase};

  // ----------------------------------------------------------------------------
  // Byte stream
  // ----------------------------------------------------------------------------

  logic       frame_end;
  logic [7:0] check_byte;

  // The count's top bit is set only when every entry is taken.
  assign fifo_write = busy && !fifo_used[ADDR_BITS];
  assign frame_end  = frame_bytes == 3'd1 && entries_left != '0;

  // The check is summed from the bytes as they leave, never folded from
  // constants, so it stays right after a metal change of the revision.
  assign check_byte = 8'd0 - checksum;
  assign fifo_data  = frame_bytes != '0 ? {1'b0, frame[55:48]} : {1'b1, check_byte};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      frame        <= '0;
      frame_bytes  <= '0;
      entries_left <= '0;
      entry_index  <= '0;
      checksum     <= '0;
    end else if (clear) begin
      busy         <= 1'b0;
      frame_bytes  <= '0;
      entries_left <= '0;
      entry_index  <= '0;
    end else if (!busy) begin
      checksum <= '0;
      if (take_report) begin
        busy <= 1'b1;
        if (report_kind) begin
          frame       <= reject_header;
          frame_bytes <= 3'd3;
        end else begin
          frame        <= report_header;
          frame_bytes  <= 3'd6;
          entries_left <= 5'd16;
        end
      end else if (reply_take) begin
        busy <= 1'b1;
        if (reply_status) begin
          frame       <= status_frame;
          frame_bytes <= 3'd7;
        end else if (reply_ident) begin
          frame       <= ident_frame;
          frame_bytes <= 3'd4;
        end else begin
          frame       <= reply_reject_frame;
          frame_bytes <= 3'd3;
        end
      end
    end else if (fifo_write) begin
      if (frame_bytes == '0) begin
        busy <= 1'b0;
      end else begin
        checksum <= checksum + frame[55:48];
        if (frame_end) begin
          frame        <= entry_frame;
          frame_bytes  <= 3'd7;
          entries_left <= entries_left - 5'd1;
          entry_index  <= entry_index + 4'd1;
        end else begin
          frame       <= frame << 8;
          frame_bytes <= frame_bytes - 3'd1;
        end
      end
    end
  end

  // Next-state activity for the control gate: the builder moves only while
  // busy or when a job is waiting, and a clear opens the gate directly.
  assign active = busy || report_request || reply_valid;

  // ----------------------------------------------------------------------------
  // Report handshake
  // ----------------------------------------------------------------------------

  // A clear that finds entries still unread ends the report here: it is
  // lost, and search control may move on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_done  <= 1'b0;
      report_first <= 1'b0;
    end else if (clear) begin
      report_done  <= entries_left != '0;
      report_first <= 1'b0;
    end else begin
      report_done  <= take_report && report_kind
                   || fifo_write && frame_end && entries_left == 5'd1;
      report_first <= report_request && (report_first || !reply_valid);
    end
  end

endmodule
