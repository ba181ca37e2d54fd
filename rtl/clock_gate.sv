// ----------------------------------------------------------------------------
// clock_gate.sv  Integrated clock gate with test enable
// ----------------------------------------------------------------------------

module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk_in),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clk_out)
  );

endmodule
