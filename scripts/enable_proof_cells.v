// ----------------------------------------------------------------------------
// enable_proof_cells.v  Proof-only models of kit cells and macros
// ----------------------------------------------------------------------------

// Read by scripts/enable_proof.py with read_verilog -formal. The clock gate
// stays a black box, so that the driver finds it and its nets by structure.

(* blackbox *)
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
endmodule

// ----------------------------------------------------------------------------
// Logic cells
// ----------------------------------------------------------------------------

module sg13g2_and2_1 (
  input  A,
  input  B,
  output X
);
  assign X = A & B;
endmodule

module sg13g2_mux2_1 (
  input  A0,
  input  A1,
  input  S,
  output X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_tiehi (
  output L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output L_LO
);
  assign L_LO = 1'b0;
endmodule

module sg13g2_dfrbpq_1 (
  input      CLK,
  input      RESET_B,
  input      D,
  output reg Q
);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

// ----------------------------------------------------------------------------
// Pads
// ----------------------------------------------------------------------------

// Signal pads are given their direction, so that a tied test input is seen
// as the pad's driver after flattening.
module sg13g2_IOPadIn (
  input  pad,
  output p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  output pad,
  input  c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadAnalog (
  inout pad,
  inout padres
);
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

// ----------------------------------------------------------------------------
// Memory ports
// ----------------------------------------------------------------------------

// One port of a kit macro. The kit's model writes the array on MEN and WEN
// and loads its output register on MEN and REN. Here the array is one
// register that takes a free value at any access and the output register a
// free value at each read, so a port clocked while its gate is closed fails
// as a register would. BIST_EN selects the BIST clock and counts as an access.
module enable_proof_sram_port #(
  parameter WIDTH = 32
) (
  input              CLK,
  input              MEN,
  input              WEN,
  input              REN,
  input              BIST_EN,
  input              BIST_MEN,
  input              BIST_WEN,
  input              BIST_REN,
  output [WIDTH-1:0] DOUT
);

  wire             port_access = BIST_EN | (MEN & (WEN | REN));
  wire             port_read   = BIST_EN ? BIST_MEN & BIST_REN : MEN & REN;
  reg              proof_array;
  reg [WIDTH-1:0]  proof_dout;

  always @(posedge CLK) begin
    if (port_access)
      proof_array <= $anyseq;
    if (port_read)
      proof_dout <= $anyseq;
  end

  assign DOUT = proof_dout;

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  enable_proof_sram_port #(.WIDTH(64)) u_port_a (
    .CLK(A_CLK), .MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .BIST_EN(A_BIST_EN),
    .BIST_MEN(A_BIST_MEN), .BIST_WEN(A_BIST_WEN), .BIST_REN(A_BIST_REN), .DOUT(A_DOUT)
  );
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);
  enable_proof_sram_port #(.WIDTH(32)) u_port_a (
    .CLK(A_CLK), .MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .BIST_EN(A_BIST_EN),
    .BIST_MEN(A_BIST_MEN), .BIST_WEN(A_BIST_WEN), .BIST_REN(A_BIST_REN), .DOUT(A_DOUT)
  );
endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);
  enable_proof_sram_port #(.WIDTH(32)) u_port_a (
    .CLK(A_CLK), .MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .BIST_EN(A_BIST_EN),
    .BIST_MEN(A_BIST_MEN), .BIST_WEN(A_BIST_WEN), .BIST_REN(A_BIST_REN), .DOUT(A_DOUT)
  );
  enable_proof_sram_port #(.WIDTH(32)) u_port_b (
    .CLK(B_CLK), .MEN(B_MEN), .WEN(B_WEN), .REN(B_REN), .BIST_EN(B_BIST_EN),
    .BIST_MEN(B_BIST_MEN), .BIST_WEN(B_BIST_WEN), .BIST_REN(B_BIST_REN), .DOUT(B_DOUT)
  );
endmodule
