// ----------------------------------------------------------------------------
// replay.sv  Snapshot samples into the matched filter, one per cycle
// ----------------------------------------------------------------------------

module replay #(
  parameter int SLICES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pass_issue,
  input  logic        pass_buffer,
  input  logic [11:0] pass_sample,
  input  logic        pn_loaded,

  output logic [1:0]  rd_en,
  output logic [8:0]  rd_addr,
  input  logic [63:0] rd_data0,
  input  logic [63:0] rd_data1,

  output logic [7:0]  sample_data,
  output logic        sample_valid,
  output logic        sample_start,
  output logic        pass_end
);

  localparam int PASS_SAMPLES = 24 * SLICES + 1022;
  localparam int DEPTH        = 4;

  // ----------------------------------------------------------------------------
  // Next pass
  // ----------------------------------------------------------------------------

  logic        next_valid;
  logic        next_fetched;
  logic        next_buffer;
  logic [2:0]  next_byte;
  logic [8:0]  next_first_word;
  logic [8:0]  next_last_word;
  logic [11:0] last_sample;
  logic        fetch_begin;
  logic        pass_begin;

  assign last_sample = pass_sample + 12'(PASS_SAMPLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid      <= 1'b0;
      next_fetched    <= 1'b0;
      next_buffer     <= 1'b0;
      next_byte       <= '0;
      next_first_word <= '0;
      next_last_word  <= '0;
    end else begin
      if (pass_issue) begin
        next_valid      <= 1'b1;
        next_fetched    <= 1'b0;
        next_buffer     <= pass_buffer;
        next_byte       <= pass_sample[2:0];
        next_first_word <= pass_sample[11:3];
        next_last_word  <= last_sample[11:3];
      end else if (pass_begin) begin
        next_valid <= 1'b0;
      end else if (fetch_begin) begin
        next_fetched <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Word fetch
  // ----------------------------------------------------------------------------

  // Words of the next pass are read as soon as the current pass's last word
  // has been requested, so that the pass boundary needs no restart.
  logic       fetch_active;
  logic       fetch_buffer;
  logic [8:0] fetch_addr;
  logic [8:0] fetch_last;
  logic       read_valid_data;
  logic       read_valid_macro;
  logic       read_buffer_data;
  logic       read_buffer_macro;
  logic [2:0] fifo_count;
  logic [2:0] fill;
  logic       request;

  assign fetch_begin = !fetch_active && next_valid && !next_fetched;
  assign fill        = fifo_count + 3'(rd_en != 2'b00) + 3'(read_valid_macro) + 3'(read_valid_data);
  assign request     = fetch_active && fill < 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_buffer <= 1'b0;
      fetch_addr   <= '0;
      fetch_last   <= '0;
    end else if (fetch_begin) begin
      fetch_active <= 1'b1;
      fetch_buffer <= next_buffer;
      fetch_addr   <= next_first_word;
      fetch_last   <= next_last_word;
    end else if (request) begin
      fetch_addr <= fetch_addr + 9'd1;
      if (fetch_addr == fetch_last) begin
        fetch_active <= 1'b0;
      end
    end
  end

  // Read pipeline: request, macro access, read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en             <= '0;
      rd_addr           <= '0;
      read_valid_macro  <= 1'b0;
      read_valid_data   <= 1'b0;
      read_buffer_macro <= 1'b0;
      read_buffer_data  <= 1'b0;
    end else begin
      rd_en             <= {request && fetch_buffer, request && !fetch_buffer};
      read_valid_macro  <= rd_en != 2'b00;
      read_valid_data   <= read_valid_macro;
      read_buffer_macro <= rd_en[1];
      read_buffer_data  <= read_buffer_macro;
      if (request) begin
        rd_addr <= fetch_addr;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Word buffer
  // ----------------------------------------------------------------------------

  logic [DEPTH-1:0][63:0] fifo_word;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic                   pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_word     <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (read_valid_data) begin
        fifo_word[write_pointer] <= read_buffer_data ? rd_data1 : rd_data0;
        write_pointer            <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(read_valid_data) - 3'(pop);
    end
  end

  // ----------------------------------------------------------------------------
  // Sample output
  // ----------------------------------------------------------------------------

  logic        out_active;
  logic        out_first;
  logic [10:0] out_index;
  logic [2:0]  out_byte;
  logic        out_last;
  logic [63:0] head_word;

  assign head_word = fifo_word[read_pointer];
  assign out_last  = out_index == 11'(PASS_SAMPLES - 1);
  assign pop       = out_active && (out_byte == 3'd7 || out_last);

  // A pass starts only with its first two words present: a first word can
  // hold a single sample, and the filter must never see a gap inside a pass.
  assign pass_begin = next_valid && next_fetched && pn_loaded
                   && (out_active ? out_last && fifo_count >= 3'd3 : fifo_count >= 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_first  <= 1'b0;
      out_index  <= '0;
      out_byte   <= '0;
    end else if (pass_begin) begin
      out_active <= 1'b1;
      out_first  <= 1'b1;
      out_index  <= '0;
      out_byte   <= next_byte;
    end else if (out_active) begin
      out_active <= !out_last;
      out_first  <= 1'b0;
      out_index  <= out_index + 11'd1;
      out_byte   <= out_byte + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data  <= '0;
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
      pass_end     <= 1'b0;
    end else begin
      sample_valid <= out_active;
      sample_start <= out_active && out_first;
      pass_end     <= out_active && out_last;
      if (out_active) begin
        sample_data <= head_word[8*out_byte +: 8];
      end
    end
  end

endmodule
