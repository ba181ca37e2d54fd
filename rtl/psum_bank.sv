// ----------------------------------------------------------------------------
// psum_bank.sv  Two-port partial-sum memory, registered read
// ----------------------------------------------------------------------------

module psum_bank (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic [31:0] macro_dout;
  logic [31:0] write_port_dout;

  // The read register sits at the macro's pins, since the clock-to-output
  // at the slow corner leaves no time for logic in the same cycle.
  always_ff @(posedge clk) begin
    rd_data <= macro_dout;
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    // Port A reads
    .A_CLK       (clk),
    .A_MEN       (rd_en && !test_mode),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),

    // Port B writes
    .B_CLK       (clk),
    .B_MEN       (wr_en && !test_mode),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (write_port_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
