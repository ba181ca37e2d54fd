// ----------------------------------------------------------------------------
// clock_mux.sv  Static test clock select
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_1 u_cell (
    .A0 (clk_a),
    .A1 (clk_b),
    .S  (select),
    .X  (clk_out)
  );

endmodule
