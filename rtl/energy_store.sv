// ----------------------------------------------------------------------------
// energy_store.sv  Single-port energy memory, registered read
// ----------------------------------------------------------------------------

module energy_store (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        rd_en,
  input  logic        wr_en,
  input  logic [8:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;

  // The read register sits at the macro's pins, since the clock-to-output
  // at the slow corner leaves no time for logic in the same cycle.
  always_ff @(posedge clk) begin
    rd_data <= macro_dout;
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       ((rd_en || wr_en) && !test_mode),
    .A_WEN       (wr_en),
    .A_REN       (rd_en),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
