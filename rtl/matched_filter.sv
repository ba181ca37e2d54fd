// ----------------------------------------------------------------------------
// matched_filter.sv  Segmented PN matched filter partition
// ----------------------------------------------------------------------------

module matched_filter #(
  parameter int SLICES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  sample_data,
  input  logic        sample_valid,
  input  logic        sample_start,

  input  logic [1:0]  pn_data,
  input  logic        pn_shift,

  output logic [11:0] corr_i,
  output logic [11:0] corr_q,
  output logic        corr_valid,
  output logic        corr_start,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // ----------------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------------

  logic [7:0] sample_data_q;
  logic       sample_valid_q;
  logic       sample_start_q;
  logic [1:0] pn_data_q;
  logic       pn_shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data_q  <= '0;
      sample_valid_q <= 1'b0;
      sample_start_q <= 1'b0;
      pn_data_q      <= '0;
      pn_shift_q     <= 1'b0;
    end else begin
      sample_data_q  <= sample_data;
      sample_valid_q <= sample_valid;
      sample_start_q <= sample_start;
      pn_data_q      <= pn_data;
      pn_shift_q     <= pn_shift;
    end
  end

  // ----------------------------------------------------------------------------
  // Slice chain
  // ----------------------------------------------------------------------------

  logic [SLICES:0][7:0]  sample_chain;
  logic [SLICES:0]       tag_chain;
  logic [SLICES:0][1:0]  chip_chain;
  logic [SLICES:0][11:0] psum_i_chain;
  logic [SLICES:0][11:0] psum_q_chain;
  logic [SLICES-1:0]     tap_tag;

  // Chain inputs
  assign sample_chain[0] = sample_valid_q ? sample_data_q : 8'd0;
  assign tag_chain[0]    = sample_start_q;
  assign chip_chain[0]   = pn_data_q;
  assign psum_i_chain[0] = '0;
  assign psum_q_chain[0] = '0;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    filter_slice u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .sample_in  (sample_chain[slice]),
      .tag_in     (tag_chain[slice]),
      .sample_out (sample_chain[slice+1]),
      .tag_out    (tag_chain[slice+1]),
      .tap_tag    (tap_tag[slice]),
      .chip_in    (chip_chain[slice]),
      .chip_shift (pn_shift_q),
      .chip_out   (chip_chain[slice+1]),
      .psum_i_in  (psum_i_chain[slice]),
      .psum_q_in  (psum_q_chain[slice]),
      .psum_i_out (psum_i_chain[slice+1]),
      .psum_q_out (psum_q_chain[slice+1])
    );
  end

  // ----------------------------------------------------------------------------
  // Pass tag through the last slice's tree and sum registers
  // ----------------------------------------------------------------------------

  logic tag_tree;
  logic tag_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_tree <= 1'b0;
      tag_sum  <= 1'b0;
    end else begin
      tag_tree <= tap_tag[SLICES-1];
      tag_sum  <= tag_tree;
    end
  end

  // ----------------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------------

  logic [9:0] offset;

  // Correlation, tag and offset count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_i     <= '0;
      corr_q     <= '0;
      corr_start <= 1'b0;
      corr_valid <= 1'b0;
      offset     <= '0;
    end else begin
      corr_i     <= psum_i_chain[SLICES];
      corr_q     <= psum_q_chain[SLICES];
      corr_start <= tag_sum;
      corr_valid <= tag_sum || (corr_valid && offset != 10'd1023);
      offset     <= corr_valid ? offset + 10'd1 : offset;
    end
  end

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
