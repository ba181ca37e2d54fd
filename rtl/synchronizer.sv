// ----------------------------------------------------------------------------
// synchronizer.sv  Flip-flop chain for signals from another clock
// ----------------------------------------------------------------------------

module synchronizer #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic [STAGES:0] chain;

    assign chain[0] = d[bit_index];

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      sg13g2_dfrbpq_1 u_flop (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (chain[stage]),
        .Q       (chain[stage+1])
      );
    end

    assign q[bit_index] = chain[STAGES];
  end

endmodule
