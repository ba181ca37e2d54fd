// ----------------------------------------------------------------------------
// accumulator.sv  Coherent and noncoherent accumulation of correlations
// ----------------------------------------------------------------------------

module accumulator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] corr_i,
  input  logic [11:0] corr_q,
  input  logic        corr_valid,
  input  logic        corr_start,

  input  logic        desc_push,
  input  logic        desc_first_segment,
  input  logic        desc_last_segment,
  input  logic        desc_first_interval,
  input  logic        desc_last_interval,
  input  logic        desc_first_window,
  input  logic        desc_last_window,
  input  logic [4:0]  desc_shift,
  input  logic [15:0] desc_offset,
  input  logic [5:0]  desc_phase,
  output logic        desc_full,

  output logic [3:0]  psum_rd_en,
  output logic [7:0]  psum_rd_addr,
  input  logic [31:0] psum_rd_data0,
  input  logic [31:0] psum_rd_data1,
  input  logic [31:0] psum_rd_data2,
  input  logic [31:0] psum_rd_data3,
  output logic [3:0]  psum_wr_en,
  output logic [7:0]  psum_wr_addr,
  output logic [31:0] psum_wr_data,

  output logic [1:0]  energy_rd_en,
  output logic [1:0]  energy_wr_en,
  output logic [8:0]  energy_addr0,
  output logic [8:0]  energy_addr1,
  output logic [31:0] energy_wr_data,
  input  logic [31:0] energy_rd_data0,
  input  logic [31:0] energy_rd_data1,

  output logic        energy_valid,
  output logic [15:0] energy_offset,
  output logic [23:0] energy_value,
  output logic [7:0]  energy_count,
  output logic [5:0]  energy_phase,
  output logic        energy_first,
  output logic        energy_last
);

  // ----------------------------------------------------------------------------
  // Pipeline stages
  // ----------------------------------------------------------------------------

  // Take, read, access, fetch, sum, magnitude, product, square, power, scaled
  localparam int TAKE    = 0;
  localparam int READ    = 1;
  localparam int FETCH   = 3;
  localparam int PRODUCT = 6;
  localparam int SCALED  = 9;

  localparam logic [23:0] ENERGY_MAX = 24'hFF_FFFF;

  // ----------------------------------------------------------------------------
  // Pass descriptors
  // ----------------------------------------------------------------------------

  // One descriptor waits while the current pass runs. The last correlation of
  // a pass and the first of the next are at least 190 cycles apart, far more
  // than the pipeline depth, so one set of pass registers serves every stage.
  logic        next_first_segment;
  logic        next_last_segment;
  logic        next_first_interval;
  logic        next_last_interval;
  logic        next_first_window;
  logic        next_last_window;
  logic [4:0]  next_shift;
  logic [15:0] next_offset;
  logic [5:0]  next_phase;

  logic        pass_first_segment;
  logic        pass_last_segment;
  logic        pass_first_interval;
  logic        pass_last_interval;
  logic        pass_first_window;
  logic        pass_last_window;
  logic [4:0]  pass_shift;
  logic [15:0] pass_offset;
  logic [5:0]  pass_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_full <= 1'b0;
    end else if (desc_push) begin
      desc_full <= 1'b1;
    end else if (corr_start) begin
      desc_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      next_first_segment  <= desc_first_segment;
      next_last_segment   <= desc_last_segment;
      next_first_interval <= desc_first_interval;
      next_last_interval  <= desc_last_interval;
      next_first_window   <= desc_first_window;
      next_last_window    <= desc_last_window;
      next_shift          <= desc_shift;
      next_offset         <= desc_offset;
      next_phase          <= desc_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (corr_start) begin
      pass_first_segment  <= next_first_segment;
      pass_last_segment   <= next_last_segment;
      pass_first_interval <= next_first_interval;
      pass_last_interval  <= next_last_interval;
      pass_first_window   <= next_first_window;
      pass_last_window    <= next_last_window;
      pass_shift          <= next_shift;
      pass_offset         <= next_offset;
      pass_phase          <= next_phase;
    end
  end

  // ----------------------------------------------------------------------------
  // Offset and valid along the pipeline
  // ----------------------------------------------------------------------------

  logic [SCALED:TAKE]       stage_valid;
  logic [SCALED:TAKE][9:0]  stage_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[SCALED-1:TAKE], corr_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (corr_valid) begin
      stage_offset[TAKE] <= corr_start ? 10'd0 : stage_offset[TAKE] + 10'd1;
    end
    stage_offset[SCALED:READ] <= stage_offset[SCALED-1:TAKE];
  end

  // ----------------------------------------------------------------------------
  // Correlation input and bank read
  // ----------------------------------------------------------------------------

  logic [FETCH:TAKE][11:0] stage_corr_i;
  logic [FETCH:TAKE][11:0] stage_corr_q;

  always_ff @(posedge clk) begin
    stage_corr_i <= {stage_corr_i[FETCH-1:TAKE], corr_i};
    stage_corr_q <= {stage_corr_q[FETCH-1:TAKE], corr_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_rd_en <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        psum_rd_en[bank] <= stage_valid[TAKE] && !pass_first_segment && stage_offset[TAKE][1:0] == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    psum_rd_addr <= stage_offset[TAKE][9:2];
  end

  // ----------------------------------------------------------------------------
  // Coherent sum and bank write
  // ----------------------------------------------------------------------------

  logic [31:0] fetched;
  logic [15:0] sum_i;
  logic [15:0] sum_q;

  always_comb begin
    case (stage_offset[FETCH][1:0])
      2'd0:    fetched = psum_rd_data0;
      2'd1:    fetched = psum_rd_data1;
      2'd2:    fetched = psum_rd_data2;
      default: fetched = psum_rd_data3;
    endcase
  end

  // Segment 0 writes the correlation alone. Twelve-bit inputs over at most
  // 16 segments stay within 16 bits, so the add never overflows.
  always_ff @(posedge clk) begin
    sum_i <= (pass_first_segment ? 16'd0 : fetched[31:16]) + 16'(signed'(stage_corr_i[FETCH]));
    sum_q <= (pass_first_segment ? 16'd0 : fetched[15:0])  + 16'(signed'(stage_corr_q[FETCH]));
  end

  // The last segment writes as well. Its sums are never read back, since
  // segment 0 of the next interval writes without a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_wr_en <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        psum_wr_en[bank] <= stage_valid[FETCH] && stage_offset[FETCH][1:0] == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    psum_wr_addr <= stage_offset[FETCH][9:2];
  end

  assign psum_wr_data = {sum_i, sum_q};

  // ----------------------------------------------------------------------------
  // Squared magnitude
  // ----------------------------------------------------------------------------

  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [15:0] high_high_i;
  logic [15:0] high_low_i;
  logic [15:0] low_low_i;
  logic [15:0] high_high_q;
  logic [15:0] high_low_q;
  logic [15:0] low_low_q;
  logic [31:0] square_i;
  logic [31:0] square_q;
  logic [31:0] power;
  logic [31:0] shifted;
  logic [23:0] scaled;

  // Magnitude
  always_ff @(posedge clk) begin
    magnitude_i <= sum_i[15] ? 16'd0 - sum_i : sum_i;
    magnitude_q <= sum_q[15] ? 16'd0 - sum_q : sum_q;
  end

  // Byte products
  always_ff @(posedge clk) begin
    high_high_i <= magnitude_i[15:8] * magnitude_i[15:8];
    high_low_i  <= magnitude_i[15:8] * magnitude_i[7:0];
    low_low_i   <= magnitude_i[7:0]  * magnitude_i[7:0];
    high_high_q <= magnitude_q[15:8] * magnitude_q[15:8];
    high_low_q  <= magnitude_q[15:8] * magnitude_q[7:0];
    low_low_q   <= magnitude_q[7:0]  * magnitude_q[7:0];
  end

  // Squares, then their sum
  always_ff @(posedge clk) begin
    square_i <= {high_high_i, low_low_i} + {7'd0, high_low_i, 9'd0};
    square_q <= {high_high_q, low_low_q} + {7'd0, high_low_q, 9'd0};
    power    <= square_i + square_q;
  end

  // Shift and saturate
  assign shifted = power >> pass_shift;

  always_ff @(posedge clk) begin
    scaled <= (shifted[31:24] != 8'd0) ? ENERGY_MAX : shifted[23:0];
  end

  // ----------------------------------------------------------------------------
  // Energy store access
  // ----------------------------------------------------------------------------

  // Reads are issued from the product stage and writes from the scaled stage,
  // three offsets apart. The two offsets are of opposite parity, so each store
  // alternates between a read and a write and never sees both in one cycle.
  logic [1:0] store_read;
  logic [1:0] store_write;

  always_comb begin
    for (int store = 0; store < 2; store++) begin
      store_read[store]  = stage_valid[PRODUCT] && pass_last_segment && !pass_first_interval
                           && stage_offset[PRODUCT][0] == 1'(store);
      store_write[store] = stage_valid[SCALED] && pass_last_segment && stage_offset[SCALED][0] == 1'(store);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_rd_en <= '0;
      energy_wr_en <= '0;
    end else begin
      energy_rd_en <= store_read;
      energy_wr_en <= store_write;
    end
  end

  always_ff @(posedge clk) begin
    energy_addr0 <= store_write[0] ? stage_offset[SCALED][9:1] : stage_offset[PRODUCT][9:1];
    energy_addr1 <= store_write[1] ? stage_offset[SCALED][9:1] : stage_offset[PRODUCT][9:1];
  end

  // ----------------------------------------------------------------------------
  // Noncoherent sum and sorter output
  // ----------------------------------------------------------------------------

  logic [31:0] stored;
  logic [24:0] total;

  assign stored = stage_offset[SCALED][0] ? energy_rd_data1 : energy_rd_data0;
  assign total  = {1'b0, stored[23:0]} + {1'b0, scaled};

  // Interval 0 starts the count at 1. The count cannot pass 255 because a
  // search has at most 255 intervals.
  always_ff @(posedge clk) begin
    if (pass_first_interval) begin
      energy_value <= scaled;
      energy_count <= 8'd1;
    end else begin
      energy_value <= total[24] ? ENERGY_MAX : total[23:0];
      energy_count <= stored[31:24] + 8'd1;
    end
  end

  assign energy_wr_data = {energy_count, energy_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= stage_valid[SCALED] && pass_last_segment && pass_last_interval;
    end
  end

  always_ff @(posedge clk) begin
    energy_offset <= pass_offset + {6'd0, stage_offset[SCALED]};
    energy_first  <= pass_first_window && stage_offset[SCALED] == 10'd0;
    energy_last   <= pass_last_window && stage_offset[SCALED] == 10'd1023;
  end

  assign energy_phase = pass_phase;

endmodule
