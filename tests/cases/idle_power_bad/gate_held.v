// ----------------------------------------------------------------------------
// gate_held.v  Bad case: a root gate held open in the idle window
// ----------------------------------------------------------------------------

module clock_gate (clk_in, enable, clk_out);
  input  clk_in;
  input  enable;
  output clk_out;

  sg13g2_slgcp_1 u_cell (.CLK(clk_in), .GATE(enable), .SCE(1'b0), .GCLK(clk_out));
endmodule

module clock_reset (clk, pn_enable, clk_search, clk_pn);
  input  clk;
  input  pn_enable;
  output clk_search;
  output clk_pn;

  // Planted fault: the search gate's enable is tied high
  clock_gate u_search_gate (.clk_in(clk), .enable(1'b1), .clk_out(clk_search));
  clock_gate u_pn_gate     (.clk_in(clk), .enable(pn_enable), .clk_out(clk_pn));
endmodule

module gate_held (clk, rst_n, pn_enable, q);
  input         clk;
  input         rst_n;
  input         pn_enable;
  output [15:0] q;

  wire        clk_search;
  wire        clk_pn;
  wire        held;
  wire [15:0] q_n;

  clock_reset u_clock_reset (.clk(clk), .pn_enable(pn_enable), .clk_search(clk_search), .clk_pn(clk_pn));

  sg13g2_dfrbpq_1 u_held     (.CLK(clk_search), .RESET_B(rst_n), .D(held), .Q(held));
  sg13g2_dfrbpq_1 u_count_0  (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[0]), .Q(q[0]));
  sg13g2_dfrbpq_1 u_count_1  (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[1]), .Q(q[1]));
  sg13g2_dfrbpq_1 u_count_2  (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[2]), .Q(q[2]));
  sg13g2_dfrbpq_1 u_count_3  (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[3]), .Q(q[3]));
  sg13g2_dfrbpq_1 u_count_4  (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[4]), .Q(q[4]));
  sg13g2_dfrbpq_1 u_count_5  (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[5]), .Q(q[5]));
  sg13g2_dfrbpq_1 u_count_6  (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[6]), .Q(q[6]));
  sg13g2_dfrbpq_1 u_count_7  (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[7]), .Q(q[7]));
  sg13g2_dfrbpq_1 u_count_8  (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[8]), .Q(q[8]));
  sg13g2_dfrbpq_1 u_count_9  (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[9]), .Q(q[9]));
  sg13g2_dfrbpq_1 u_count_10 (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[10]), .Q(q[10]));
  sg13g2_dfrbpq_1 u_count_11 (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[11]), .Q(q[11]));
  sg13g2_dfrbpq_1 u_count_12 (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[12]), .Q(q[12]));
  sg13g2_dfrbpq_1 u_count_13 (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[13]), .Q(q[13]));
  sg13g2_dfrbpq_1 u_count_14 (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[14]), .Q(q[14]));
  sg13g2_dfrbpq_1 u_count_15 (.CLK(clk_pn), .RESET_B(rst_n), .D(q_n[15]), .Q(q[15]));
  sg13g2_inv_1    u_inv_0    (.A(q[0]), .Y(q_n[0]));
  sg13g2_inv_1    u_inv_1    (.A(q[1]), .Y(q_n[1]));
  sg13g2_inv_1    u_inv_2    (.A(q[2]), .Y(q_n[2]));
  sg13g2_inv_1    u_inv_3    (.A(q[3]), .Y(q_n[3]));
  sg13g2_inv_1    u_inv_4    (.A(q[4]), .Y(q_n[4]));
  sg13g2_inv_1    u_inv_5    (.A(q[5]), .Y(q_n[5]));
  sg13g2_inv_1    u_inv_6    (.A(q[6]), .Y(q_n[6]));
  sg13g2_inv_1    u_inv_7    (.A(q[7]), .Y(q_n[7]));
  sg13g2_inv_1    u_inv_8    (.A(q[8]), .Y(q_n[8]));
  sg13g2_inv_1    u_inv_9    (.A(q[9]), .Y(q_n[9]));
  sg13g2_inv_1    u_inv_10   (.A(q[10]), .Y(q_n[10]));
  sg13g2_inv_1    u_inv_11   (.A(q[11]), .Y(q_n[11]));
  sg13g2_inv_1    u_inv_12   (.A(q[12]), .Y(q_n[12]));
  sg13g2_inv_1    u_inv_13   (.A(q[13]), .Y(q_n[13]));
  sg13g2_inv_1    u_inv_14   (.A(q[14]), .Y(q_n[14]));
  sg13g2_inv_1    u_inv_15   (.A(q[15]), .Y(q_n[15]));
endmodule
