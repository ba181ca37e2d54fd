// ----------------------------------------------------------------------------
// filter_slice.sv  Twelve-chip slice of the systolic matched filter
// ----------------------------------------------------------------------------

module filter_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  sample_in,
  input  logic        tag_in,
  output logic [7:0]  sample_out,
  output logic        tag_out,
  output logic        tap_tag,

  input  logic [1:0]  chip_in,
  input  logic        chip_shift,
  output logic [1:0]  chip_out,

  input  logic [11:0] psum_i_in,
  input  logic [11:0] psum_q_in,
  output logic [11:0] psum_i_out,
  output logic [11:0] psum_q_out
);

  localparam int CHIPS = 12;
  localparam int DEPTH = 2 * CHIPS + 1;

  // ----------------------------------------------------------------------------
  // Delay line
  // ----------------------------------------------------------------------------

  // Taps are the even positions 0 to 22. Position 24 is the skew register
  // that keeps the samples in step with the partial sum.
  logic [DEPTH-1:0][7:0] sample_line;
  logic [DEPTH-1:0]      tag_line;

  // Sample and tag shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_line <= '0;
      tag_line    <= '0;
    end else begin
      sample_line <= {sample_line[DEPTH-2:0], sample_in};
      tag_line    <= {tag_line[DEPTH-2:0], tag_in};
    end
  end

  // Chain outputs
  assign sample_out = sample_line[DEPTH-1];
  assign tag_out    = tag_line[DEPTH-1];
  assign tap_tag    = tag_line[2*CHIPS-2];

  // ----------------------------------------------------------------------------
  // Code registers
  // ----------------------------------------------------------------------------

  logic [CHIPS-1:0] shadow_i;
  logic [CHIPS-1:0] shadow_q;
  logic [CHIPS-1:0] active_i;
  logic [CHIPS-1:0] active_q;

  // Shadow chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_i <= '0;
      shadow_q <= '0;
    end else if (chip_shift) begin
      shadow_i <= {shadow_i[CHIPS-2:0], chip_in[0]};
      shadow_q <= {shadow_q[CHIPS-2:0], chip_in[1]};
    end
  end

  assign chip_out = {shadow_q[CHIPS-1], shadow_i[CHIPS-1]};

  // Load the active code as the tag enters the slice. The previous pass has
  // formed its last product here by then, and the new pass forms its first
  // one at least 22 cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_i <= '0;
      active_q <= '0;
    end else if (tag_in) begin
      active_i <= shadow_i;
      active_q <= shadow_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Despreading tree
  // ----------------------------------------------------------------------------

  // Samples are saturated to +-7, so a negated sample still fits four bits.
  // Inverting a product's sign bit adds 8 to it, so each tree of 24 products
  // starts at -192 and needs no sign extension.
  logic [CHIPS-1:0][3:0] offset_ii;
  logic [CHIPS-1:0][3:0] offset_qq;
  logic [CHIPS-1:0][3:0] offset_qi;
  logic [CHIPS-1:0][3:0] offset_iq;

  // Despread products
  for (genvar tap = 0; tap < CHIPS; tap++) begin : g_tap
    logic [3:0] sample_i;
    logic [3:0] sample_q;
    logic [3:0] product_ii;
    logic [3:0] product_qq;
    logic [3:0] product_qi;
    logic [3:0] product_iq;

    assign sample_i       = sample_line[2*tap][3:0];
    assign sample_q       = sample_line[2*tap][7:4];
    assign product_ii     = active_i[tap] ? -sample_i : sample_i;
    assign product_qq     = active_q[tap] ? -sample_q : sample_q;
    assign product_qi     = active_i[tap] ? -sample_q : sample_q;
    assign product_iq     = active_q[tap] ? sample_i : -sample_i;
    assign offset_ii[tap] = product_ii ^ 4'b1000;
    assign offset_qq[tap] = product_qq ^ 4'b1000;
    assign offset_qi[tap] = product_qi ^ 4'b1000;
    assign offset_iq[tap] = product_iq ^ 4'b1000;
  end

  logic [8:0] tree_i_sum;
  logic [8:0] tree_q_sum;

  // Tree sums
  always_comb begin
    tree_i_sum = -9'd192;
    tree_q_sum = -9'd192;
    for (int tap = 0; tap < CHIPS; tap++) begin
      tree_i_sum = tree_i_sum + {5'd0, offset_ii[tap]} + {5'd0, offset_qq[tap]};
      tree_q_sum = tree_q_sum + {5'd0, offset_qi[tap]} + {5'd0, offset_iq[tap]};
    end
  end

  // ----------------------------------------------------------------------------
  // Tree register and partial sum
  // ----------------------------------------------------------------------------

  logic [8:0] tree_i;
  logic [8:0] tree_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_i     <= '0;
      tree_q     <= '0;
      psum_i_out <= '0;
      psum_q_out <= '0;
    end else begin
      tree_i     <= tree_i_sum;
      tree_q     <= tree_q_sum;
      psum_i_out <= psum_i_in + {{3{tree_i[8]}}, tree_i};
      psum_q_out <= psum_q_in + {{3{tree_q[8]}}, tree_q};
    end
  end

endmodule
