// ----------------------------------------------------------------------------
// packet_unit.sv  Host link, packet parser and report builder
// ----------------------------------------------------------------------------

module packet_unit #(
  parameter int SLICES = 8
) (
  input  logic        clk_host,
  input  logic        clk_link,
  input  logic        rst_host_n,
  input  logic [7:0]  host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [7:0]  host_tx_data,
  output logic        host_tx_valid,

  input  logic        clk_core,
  input  logic        clk_control,
  input  logic        rst_core_n,
  input  logic        host_clear,
  input  logic        strobe_taken,

  output logic [15:0] capture_config,

  output logic        search_push,
  output logic [7:0]  search_id,
  output logic [15:0] search_base,
  output logic [6:0]  search_windows,
  output logic [4:0]  search_coherent,
  output logic [7:0]  search_intervals,
  output logic [4:0]  search_shift,
  input  logic [2:0]  queue_count,
  input  logic        queue_full,
  input  logic        search_running,
  input  logic [15:0] pass_cycles,

  input  logic        report_request,
  input  logic        report_kind,
  input  logic [7:0]  report_id,
  input  logic [21:0] report_stamp,
  output logic        report_done,

  input  logic [4:0]  entry_count,
  output logic [3:0]  entry_index,
  input  logic [15:0] entry_offset,
  input  logic [23:0] entry_energy,
  input  logic [7:0]  entry_intervals,
  input  logic [5:0]  entry_phase,

  input  logic        capture_enabled,
  input  logic [1:0]  buffer_ready,
  input  logic [3:0]  agc_shift_next,

  output logic        core_active,
  output logic        rx_waiting,
  output logic        host_active,
  output logic        tx_waiting
);

  localparam int ADDR_BITS = 4;

  // ----------------------------------------------------------------------------
  // Receive path
  // ----------------------------------------------------------------------------

  logic                 link_open;
  logic                 rx_write;
  logic [8:0]           rx_write_data;
  logic [ADDR_BITS:0]   rx_write_used;
  logic                 rx_read;
  logic [8:0]           rx_read_data;
  logic [ADDR_BITS:0]   rx_read_used;
  logic                 receiver_active;

  link_receiver #(
    .ADDR_BITS (ADDR_BITS)
  ) u_link_receiver (
    .clk        (clk_host),
    .clk_link   (clk_link),
    .rst_n      (rst_host_n),
    .rx_data    (host_rx_data),
    .rx_valid   (host_rx_valid),
    .rx_ready   (host_rx_ready),
    .link_open  (link_open),
    .fifo_write (rx_write),
    .fifo_data  (rx_write_data),
    .fifo_used  (rx_write_used),
    .active     (receiver_active)
  );

  // The clk side samples the host pointer through three stages, one more
  // than host_clear's synchronizer, so the clear is in force before a
  // pointer jump from the host reset can be seen.
  async_fifo #(
    .WIDTH          (9),
    .ADDR_BITS      (ADDR_BITS),
    .WR_SYNC_STAGES (2),
    .RD_SYNC_STAGES (3)
  ) u_rx_fifo (
    .wr_clk      (clk_link),
    .wr_sync_clk (clk_host),
    .wr_rst_n    (rst_host_n),
    .wr_clear    (1'b0),
    .wr_en       (rx_write),
    .wr_data     (rx_write_data),
    .wr_used     (rx_write_used),
    .rd_clk      (clk_control),
    .rd_sync_clk (clk_core),
    .rd_rst_n    (rst_core_n),
    .rd_clear    (host_clear),
    .rd_en       (rx_read),
    .rd_data     (rx_read_data),
    .rd_used     (rx_read_used)
  );

  // ----------------------------------------------------------------------------
  // Parser
  // ----------------------------------------------------------------------------

  logic       reply_valid;
  logic       reply_status;
  logic       reply_ident;
  logic [7:0] reply_id;
  logic [1:0] reply_code;
  logic       reply_take;
  logic [7:0] dropped_count;
  logic       parser_active;

  packet_parser #(
    .SLICES    (SLICES),
    .ADDR_BITS (ADDR_BITS)
  ) u_packet_parser (
    .clk              (clk_control),
    .clk_core         (clk_core),
    .rst_n            (rst_core_n),
    .clear            (host_clear),
    .link_open        (link_open),
    .fifo_read        (rx_read),
    .fifo_data        (rx_read_data),
    .fifo_used        (rx_read_used),
    .capture_config   (capture_config),
    .dropped_count    (dropped_count),
    .search_push      (search_push),
    .search_id        (search_id),
    .search_base      (search_base),
    .search_windows   (search_windows),
    .search_coherent  (search_coherent),
    .search_intervals (search_intervals),
    .search_shift     (search_shift),
    .queue_full       (queue_full),
    .reply_valid      (reply_valid),
    .reply_status     (reply_status),
    .reply_ident      (reply_ident),
    .reply_id         (reply_id),
    .reply_code       (reply_code),
    .reply_take       (reply_take),
    .active           (parser_active)
  );

  // ----------------------------------------------------------------------------
  // Revision
  // ----------------------------------------------------------------------------

  logic [7:0] revision;

  revision_id u_revision_id (
    .revision (revision)
  );

  // ----------------------------------------------------------------------------
  // Report builder
  // ----------------------------------------------------------------------------

  logic                 tx_write;
  logic [8:0]           tx_write_data;
  logic [ADDR_BITS:0]   tx_write_used;
  logic                 tx_read;
  logic [8:0]           tx_read_data;
  logic [ADDR_BITS:0]   tx_read_used;
  logic                 builder_active;
  logic                 transmitter_active;

  report_builder #(
    .ADDR_BITS (ADDR_BITS)
  ) u_report_builder (
    .clk             (clk_control),
    .clk_core        (clk_core),
    .rst_n           (rst_core_n),
    .clear           (host_clear),
    .strobe_taken    (strobe_taken),
    .reply_valid     (reply_valid),
    .reply_status    (reply_status),
    .reply_ident     (reply_ident),
    .reply_id        (reply_id),
    .reply_code      (reply_code),
    .reply_take      (reply_take),
    .report_request  (report_request),
    .report_kind     (report_kind),
    .report_id       (report_id),
    .report_stamp    (report_stamp),
    .report_done     (report_done),
    .entry_count     (entry_count),
    .entry_index     (entry_index),
    .entry_offset    (entry_offset),
    .entry_energy    (entry_energy),
    .entry_intervals (entry_intervals),
    .entry_phase     (entry_phase),
    .dropped_count   (dropped_count),
    .queue_count     (queue_count),
    .search_running  (search_running),
    .capture_enabled (capture_enabled),
    .buffer_ready    (buffer_ready),
    .agc_shift_next  (agc_shift_next),
    .pass_cycles     (pass_cycles),
    .revision        (revision),
    .fifo_write      (tx_write),
    .fifo_data       (tx_write_data),
    .fifo_used       (tx_write_used),
    .active          (builder_active)
  );

  // ----------------------------------------------------------------------------
  // Transmit path
  // ----------------------------------------------------------------------------

  async_fifo #(
    .WIDTH          (9),
    .ADDR_BITS      (ADDR_BITS),
    .WR_SYNC_STAGES (3),
    .RD_SYNC_STAGES (2)
  ) u_tx_fifo (
    .wr_clk      (clk_control),
    .wr_sync_clk (clk_core),
    .wr_rst_n    (rst_core_n),
    .wr_clear    (host_clear),
    .wr_en       (tx_write),
    .wr_data     (tx_write_data),
    .wr_used     (tx_write_used),
    .rd_clk      (clk_link),
    .rd_sync_clk (clk_host),
    .rd_rst_n    (rst_host_n),
    .rd_clear    (1'b0),
    .rd_en       (tx_read),
    .rd_data     (tx_read_data),
    .rd_used     (tx_read_used)
  );

  link_transmitter #(
    .ADDR_BITS (ADDR_BITS)
  ) u_link_transmitter (
    .clk       (clk_link),
    .rst_n     (rst_host_n),
    .tx_data   (host_tx_data),
    .tx_valid  (host_tx_valid),
    .fifo_read (tx_read),
    .fifo_data (tx_read_data),
    .fifo_used (tx_read_used),
    .active    (transmitter_active)
  );

  // ----------------------------------------------------------------------------
  // Gate enables
  // ----------------------------------------------------------------------------

  // The next-state terms are registered at the gates. A byte that a
  // synchronized write pointer shows for the first time has no next-state
  // value outside the synchronizer's first stage, so each FIFO's not-empty
  // term opens its gate directly.
  assign core_active = parser_active || builder_active;
  assign rx_waiting  = rx_read_used != '0;
  assign host_active = receiver_active || transmitter_active;
  assign tx_waiting  = tx_read_used != '0;

endmodule
