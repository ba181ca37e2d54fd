// ----------------------------------------------------------------------------
// sample_buffer.sv  Snapshot memory with registered read data
// ----------------------------------------------------------------------------

module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        test_mode,
  output logic        active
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

  // Read register at the macro pins, loaded in the cycle after a read so
  // that it holds while the control gate is closed
  logic read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rd_data <= macro_data;
    end
  end

  // Next-state activity for the control gate
  assign active = wr_en || rd_en || read_done;

endmodule
