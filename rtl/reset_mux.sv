// ----------------------------------------------------------------------------
// reset_mux.sv  Static test reset select
// ----------------------------------------------------------------------------

module reset_mux (
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic select,
  output logic rst_out_n
);

  sg13g2_mux2_1 u_cell (
    .A0 (rst_a_n),
    .A1 (rst_b_n),
    .S  (select),
    .X  (rst_out_n)
  );

endmodule
