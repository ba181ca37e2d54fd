// ----------------------------------------------------------------------------
// link_receiver.sv  Host receive framing and last-byte marking
// ----------------------------------------------------------------------------

module link_receiver #(
  parameter int ADDR_BITS = 4
) (
  input  logic               clk,
  input  logic               clk_link,
  input  logic               rst_n,

  input  logic [7:0]         rx_data,
  input  logic               rx_valid,
  output logic               rx_ready,

  input  logic               link_open,

  output logic               fifo_write,
  output logic [8:0]         fifo_data,
  input  logic [ADDR_BITS:0] fifo_used,

  output logic               active
);

  // Ready stays high only while four more bytes fit: the byte in each of
  // the two stages below and the transfers at the next two edges.
  localparam logic [ADDR_BITS:0] READY_LIMIT = (ADDR_BITS + 1)'(2 ** ADDR_BITS - 4);

  logic       link_open_synced;
  logic [1:0] valid_history;
  logic       armed;
  logic       taken;
  logic       taken_next;
  logic [7:0] taken_data;
  logic       pending;
  logic [7:0] pending_data;

  synchronizer #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_open_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_open),
    .q     (link_open_synced)
  );

  // ----------------------------------------------------------------------------
  // Input stage
  // ----------------------------------------------------------------------------

  // Bytes are accepted but dropped until valid has been seen low once, so
  // that a packet cut by a reset is never taken for a new one. The history
  // register has no reset: it covers the two edges of the reset
  // synchronizer's release, so a low level at any edge after the reset pin
  // rises counts.
  always_ff @(posedge clk) begin
    valid_history <= {valid_history[0], rx_valid};
  end

  assign taken_next = rx_valid && rx_ready && armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      taken      <= 1'b0;
      taken_data <= '0;
    end else begin
      armed      <= armed || !rx_valid || !valid_history[0] || !valid_history[1];
      taken      <= taken_next;
      taken_data <= rx_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Last-byte skid
  // ----------------------------------------------------------------------------

  // A byte is held one cycle more, until valid at the edge after its
  // transfer shows whether the packet goes on. The skid runs on the gated
  // link clock and loads only a taken byte, so it holds while the host side
  // rests.
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_data <= '0;
    end else begin
      pending <= taken;
      if (taken) begin
        pending_data <= taken_data;
      end
    end
  end

  // Next-state activity of the skid, for the host gate
  assign active = taken_next || taken;

  assign fifo_write = pending;
  assign fifo_data  = {!valid_history[0], pending_data};

  // ----------------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= link_open_synced && (!armed || fifo_used <= READY_LIMIT);
    end
  end

endmodule
