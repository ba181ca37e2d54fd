// ----------------------------------------------------------------------------
// link_transmitter.sv  Host transmit framing from the TX FIFO
// ----------------------------------------------------------------------------

module link_transmitter #(
  parameter int ADDR_BITS = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  output logic [7:0]         tx_data,
  output logic               tx_valid,

  output logic               fifo_read,
  input  logic [8:0]         fifo_data,
  input  logic [ADDR_BITS:0] fifo_used,

  output logic               active
);

  logic tx_last;

  // A packet starts once its first byte is visible. Reads inside the packet
  // do not test for an empty FIFO: the builder writes a packet's bytes on
  // consecutive clk cycles, more than twice the host rate, unless the FIFO
  // is full, so the next byte is always there and valid never gaps.
  assign fifo_read = tx_valid ? !tx_last : fifo_used != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data  <= '0;
      tx_last  <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      if (fifo_read) begin
        tx_data <= fifo_data[7:0];
        tx_last <= fifo_data[8];
      end
      tx_valid <= fifo_read;
    end
  end

  // Next-state activity for the host gate: a read now, or a packet still
  // going out. A byte that the synchronized pointer shows for the first
  // time opens the gate through the FIFO's own term.
  assign active = tx_valid || fifo_read;

endmodule
