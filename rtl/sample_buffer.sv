// ----------------------------------------------------------------------------
// sample_buffer.sv  Snapshot memory with registered read data
// ----------------------------------------------------------------------------

module sample_buffer (
  input  logic        clk,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        test_mode
);

  logic [63:0] macro_data;

  // Capture and replay never use one buffer in the same cycle, and a write
  // would win the port
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       ((wr_en || rd_en) && !test_mode),
    .A_WEN       (wr_en),
    .A_REN       (rd_en),
    .A_ADDR      (wr_en ? wr_addr : rd_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read register at the macro pins
  always_ff @(posedge clk) begin
    rd_data <= macro_data;
  end

endmodule
