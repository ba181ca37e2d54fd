// ----------------------------------------------------------------------------
// async_fifo.sv  Dual-clock FIFO with Gray-coded pointers
// ----------------------------------------------------------------------------

module async_fifo #(
  parameter int WIDTH          = 9,
  parameter int ADDR_BITS      = 4,
  parameter int WR_SYNC_STAGES = 2,
  parameter int RD_SYNC_STAGES = 2
) (
  input  logic                 wr_clk,
  input  logic                 wr_sync_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_clear,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  output logic [ADDR_BITS:0]   wr_used,

  input  logic                 rd_clk,
  input  logic                 rd_sync_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_clear,
  input  logic                 rd_en,
  output logic [WIDTH-1:0]     rd_data,
  output logic [ADDR_BITS:0]   rd_used
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int bit_index = ADDR_BITS - 1; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0]   storage [DEPTH];

  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] rd_gray_synced;

  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] wr_gray_synced;

  // ----------------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------------

  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_en) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= to_gray(wr_binary_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Both pointer synchronizers run on their side's ungated clock, so that a
  // pointer move is seen while that side's gated registers are stopped.
  synchronizer #(
    .STAGES (WR_SYNC_STAGES),
    .WIDTH  (ADDR_BITS + 1)
  ) u_rd_pointer_sync (
    .clk   (wr_sync_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  assign wr_used = wr_binary - to_binary(rd_gray_synced);

  // ----------------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------------

  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_en) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= to_gray(rd_binary_next);
    end
  end

  synchronizer #(
    .STAGES (RD_SYNC_STAGES),
    .WIDTH  (ADDR_BITS + 1)
  ) u_wr_pointer_sync (
    .clk   (rd_sync_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  assign rd_used = to_binary(wr_gray_synced) - rd_binary;
  assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];

endmodule
