// ----------------------------------------------------------------------------
// toggle.v  Bad case: a toggle flop on an ungated clock
// ----------------------------------------------------------------------------

module toggle (clk, rst_n, q);
  input  clk;
  input  rst_n;
  output q;

  wire q_n;

  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .RESET_B(rst_n), .D(q_n), .Q(q));
  sg13g2_inv_1    u_inv  (.A(q), .Y(q_n));
endmodule
