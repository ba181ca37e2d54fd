// ----------------------------------------------------------------------------
// capture.sv  Converter capture, decimation, AGC and snapshot slots
// ----------------------------------------------------------------------------

module capture (
  input  logic        clk_control,
  input  logic        clk_capture,
  input  logic        clk_adc,
  input  logic        rst_n,

  input  logic [9:0]  adc_i_data,
  input  logic [9:0]  adc_q_data,

  input  logic [15:0] capture_config,
  input  logic [21:0] phase_count,
  input  logic        phase_jump,
  input  logic [4:0]  adc_phase,
  input  logic        adc_first,
  input  logic [1:0]  buffer_release,

  output logic [1:0]  sb_wr_en,
  output logic [8:0]  sb_wr_addr,
  output logic [63:0] sb_wr_data,

  output logic [1:0]  buffer_ready,
  output logic        buffer_older,
  output logic [21:0] buffer_stamp0,
  output logic [21:0] buffer_stamp1,
  output logic [2:0]  buffer_length0,
  output logic [2:0]  buffer_length1,

  output logic [3:0]  agc_shift_next,
  output logic        capture_enabled,
  output logic        capture_run,
  output logic        active
);

  localparam logic [4:0] EDGE_PHASE = 5'd0;
  localparam logic [4:0] TAKE_PHASE = 5'd12;
  localparam logic [3:0] SHIFT_MAX  = 4'd10;
  localparam logic [2:0] LENGTH_MAX = 3'd5;

  typedef enum logic [1:0] {
    BUFFER_FREE    = 2'd0,
    BUFFER_FILLING = 2'd1,
    BUFFER_READY   = 2'd2
  } buffer_state_t;

  // ----------------------------------------------------------------------------
  // Boundary registers
  // ----------------------------------------------------------------------------

  logic [9:0] boundary_i;
  logic [9:0] boundary_q;

  always_ff @(posedge clk_adc or negedge rst_n) begin : p_boundary
    if (!rst_n) begin
      boundary_i <= '0;
      boundary_q <= '0;
    end else begin
      boundary_i <= adc_i_data;
      boundary_q <= adc_q_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Configuration in force
  // ----------------------------------------------------------------------------

  logic       config_enable;
  logic       config_auto;
  logic [3:0] config_shift;
  logic [2:0] config_length;

  logic       new_enable;
  logic       new_auto;
  logic [3:0] new_shift;
  logic [2:0] new_length;
  logic       config_differs;
  logic       take_now;
  logic       take_at_boundary;
  logic       config_take;
  logic       turning_off;

  logic       edge_event;
  logic       slot_boundary;

  assign new_enable = capture_config[0];
  assign new_auto   = capture_config[1];
  assign new_shift  = (capture_config[5:2] > SHIFT_MAX) ? SHIFT_MAX : capture_config[5:2];
  assign new_length = (capture_config[8:6] > LENGTH_MAX) ? LENGTH_MAX : capture_config[8:6];

  assign config_differs = {new_enable, new_auto, new_shift, new_length}
                       != {config_enable, config_auto, config_shift, config_length};

  // With capture off there is no slot to wait for; switching off acts at once
  assign take_now         = config_differs & (~config_enable | ~new_enable);
  assign take_at_boundary = config_differs & slot_boundary;
  assign config_take      = take_now | take_at_boundary;
  assign turning_off      = config_enable & ~new_enable;

  always_ff @(posedge clk_control or negedge rst_n) begin : p_config
    if (!rst_n) begin
      config_enable <= 1'b0;
      config_auto   <= 1'b0;
      config_shift  <= '0;
      config_length <= '0;
    end else if (config_take) begin
      config_enable <= new_enable;
      config_auto   <= new_auto;
      config_shift  <= new_shift;
      config_length <= new_length;
    end
  end

  assign capture_run     = config_enable;
  assign capture_enabled = config_enable;

  // ----------------------------------------------------------------------------
  // Slot grid at each rising converter edge
  // ----------------------------------------------------------------------------

  logic [12:0] slot_edge;
  logic        slot_active;
  logic        slot_buffer;
  logic [2:0]  slot_length;
  logic        slot_end;
  logic        slot_discard;

  logic [2:0]  length_next;
  logic        grid_fresh;
  logic        buffer_next;
  logic        buffer_next_free;
  logic        slot_allocate;

  buffer_state_t buffer_state [2];

  assign edge_event    = adc_phase == EDGE_PHASE;
  assign slot_end      = (slot_edge[9:0] == 10'h3ff) & (slot_edge[12:10] == slot_length + 3'd2);
  assign slot_boundary = edge_event & (adc_first | slot_end);

  assign length_next      = take_at_boundary ? new_length : config_length;
  assign grid_fresh       = adc_first | (length_next != config_length);
  assign buffer_next      = ~grid_fresh & ~slot_buffer;
  assign buffer_next_free = buffer_state[buffer_next] == BUFFER_FREE;
  assign slot_allocate    = slot_boundary & config_enable & new_enable & buffer_next_free;

  // A jump in the cycle of a slot's first edge belongs to the slot before it
  assign slot_discard = slot_active & (phase_jump | turning_off);

  logic [21:0] stamp [2];
  logic [2:0]  length_code [2];

  always_ff @(posedge clk_capture or negedge rst_n) begin : p_slot
    if (!rst_n) begin
      slot_edge      <= '0;
      slot_active    <= 1'b0;
      slot_buffer    <= 1'b1;
      slot_length    <= '0;
      stamp[0]       <= '0;
      stamp[1]       <= '0;
      length_code[0] <= '0;
      length_code[1] <= '0;
    end else begin
      if (slot_boundary) begin
        slot_edge   <= '0;
        slot_active <= slot_allocate;
        slot_buffer <= buffer_next;
        slot_length <= length_next;
      end else begin
        if (edge_event) begin
          slot_edge <= slot_edge + 13'd1;
        end
        if (slot_discard) begin
          slot_active <= 1'b0;
        end
      end

      if (slot_allocate) begin
        stamp[buffer_next]       <= phase_count;
        length_code[buffer_next] <= length_next;
      end
    end
  end

  assign buffer_stamp0  = stamp[0];
  assign buffer_stamp1  = stamp[1];
  assign buffer_length0 = length_code[0];
  assign buffer_length1 = length_code[1];

  // ----------------------------------------------------------------------------
  // Tag of the edge whose sample is taken next
  // ----------------------------------------------------------------------------

  // The sample of edge j sits in the boundary registers from edge j+1, so the
  // grid position of edge j is kept for one more converter period.
  logic        tag_active;
  logic        tag_buffer;
  logic        tag_last;
  logic [12:0] tag_edge;

  always_ff @(posedge clk_capture or negedge rst_n) begin : p_tag
    if (!rst_n) begin
      tag_active <= 1'b0;
      tag_buffer <= 1'b0;
      tag_last   <= 1'b0;
      tag_edge   <= '0;
    end else if (edge_event) begin
      tag_active <= slot_active & ~slot_discard & ~adc_first;
      tag_buffer <= slot_buffer;
      tag_last   <= slot_end & ~adc_first;
      tag_edge   <= slot_edge;
    end
  end

  // ----------------------------------------------------------------------------
  // Pair sum
  // ----------------------------------------------------------------------------

  logic        take_event;
  logic [9:0]  pair_i;
  logic [9:0]  pair_q;
  logic [10:0] sum_i;
  logic [10:0] sum_q;
  logic        sum_valid;
  logic        sum_close;
  logic        sum_keep;
  logic        sum_first;
  logic        sum_buffer;
  logic [2:0]  sum_byte;
  logic [8:0]  sum_word;
  logic [2:0]  data_length;
  logic [3:0]  slot_shift;

  assign take_event = adc_phase == TAKE_PHASE;

  always_ff @(posedge clk_capture or negedge rst_n) begin : p_pair
    if (!rst_n) begin
      pair_i      <= '0;
      pair_q      <= '0;
      sum_i       <= '0;
      sum_q       <= '0;
      sum_valid   <= 1'b0;
      sum_close   <= 1'b0;
      sum_keep    <= 1'b0;
      sum_first   <= 1'b0;
      sum_buffer  <= 1'b0;
      sum_byte    <= '0;
      sum_word    <= '0;
      data_length <= '0;
      slot_shift  <= '0;
    end else begin
      sum_valid <= take_event & tag_active & tag_edge[0];
      sum_close <= take_event & tag_last;

      if (take_event) begin
        if (!tag_edge[0]) begin
          pair_i <= boundary_i;
          pair_q <= boundary_q;
        end

        sum_i      <= {pair_i[9], pair_i} + {boundary_i[9], boundary_i};
        sum_q      <= {pair_q[9], pair_q} + {boundary_q[9], boundary_q};
        sum_keep   <= tag_active;
        sum_first  <= tag_edge[12:1] == '0;
        sum_buffer <= tag_buffer;
        sum_byte   <= tag_edge[3:1];
        sum_word   <= tag_edge[12:4];

        // Shift and length of a snapshot are fixed at its first edge's sample
        if (tag_edge == '0) begin
          data_length <= slot_length;
          slot_shift  <= agc_shift_next;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Scale and saturate
  // ----------------------------------------------------------------------------

  logic [10:0] scaled_i;
  logic [10:0] scaled_q;
  logic        over_i;
  logic        over_q;
  logic        small_i;
  logic        small_q;

  assign scaled_i = $signed(sum_i) >>> slot_shift;
  assign scaled_q = $signed(sum_q) >>> slot_shift;

  assign over_i  = ~((scaled_i[10:3] == 8'h00) | ((scaled_i[10:3] == 8'hff) & (scaled_i[2:0] != 3'b000)));
  assign over_q  = ~((scaled_q[10:3] == 8'h00) | ((scaled_q[10:3] == 8'hff) & (scaled_q[2:0] != 3'b000)));
  assign small_i = (scaled_i[10:1] == 10'h000) | (scaled_i == 11'h7ff);
  assign small_q = (scaled_q[10:1] == 10'h000) | (scaled_q == 11'h7ff);

  logic [3:0] value_i;
  logic [3:0] value_q;
  logic [1:0] over_add;
  logic [1:0] small_add;
  logic       value_valid;
  logic       value_close;
  logic       value_keep;
  logic       value_first;
  logic       value_buffer;
  logic [2:0] value_byte;
  logic [8:0] value_word;

  always_ff @(posedge clk_capture or negedge rst_n) begin : p_scale
    if (!rst_n) begin
      value_i      <= '0;
      value_q      <= '0;
      over_add     <= '0;
      small_add    <= '0;
      value_valid  <= 1'b0;
      value_close  <= 1'b0;
      value_keep   <= 1'b0;
      value_first  <= 1'b0;
      value_buffer <= 1'b0;
      value_byte   <= '0;
      value_word   <= '0;
    end else begin
      value_valid  <= sum_valid;
      value_close  <= sum_close;
      value_keep   <= sum_keep;
      value_first  <= sum_first;
      value_buffer <= sum_buffer;
      value_byte   <= sum_byte;
      value_word   <= sum_word;
      over_add     <= {1'b0, over_i} + {1'b0, over_q};
      small_add    <= {1'b0, small_i} + {1'b0, small_q};

      if (over_i) begin
        value_i <= scaled_i[10] ? 4'h9 : 4'h7;
      end else begin
        value_i <= scaled_i[3:0];
      end

      if (over_q) begin
        value_q <= scaled_q[10] ? 4'h9 : 4'h7;
      end else begin
        value_q <= scaled_q[3:0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Packing, buffer write and AGC counts
  // ----------------------------------------------------------------------------

  logic [13:0] over_count;
  logic [13:0] small_count;
  logic        count_close;
  logic        count_keep;
  logic        count_buffer;

  // The word is assembled in the write data register itself, and the enable
  // rises with its eighth byte.
  always_ff @(posedge clk_capture or negedge rst_n) begin : p_pack
    if (!rst_n) begin
      over_count   <= '0;
      small_count  <= '0;
      count_close  <= 1'b0;
      count_keep   <= 1'b0;
      count_buffer <= 1'b0;
      sb_wr_en     <= '0;
      sb_wr_addr   <= '0;
      sb_wr_data   <= '0;
    end else begin
      count_close  <= value_close;
      count_keep   <= value_keep;
      count_buffer <= value_buffer;
      sb_wr_en     <= '0;

      if (value_valid) begin
        over_count  <= (value_first ? 14'd0 : over_count) + {12'd0, over_add};
        small_count <= (value_first ? 14'd0 : small_count) + {12'd0, small_add};

        // Constant lane selects: a variable part-select here is written out
        // by Yosys in a form that Verilator reads as byte 0 alone.
        for (int lane = 0; lane < 8; lane++) begin
          if (value_byte == 3'(lane)) begin
            sb_wr_data[lane*8 +: 8] <= {value_q, value_i};
          end
        end
        sb_wr_addr                    <= value_word;

        if (value_byte == 3'd7) begin
          sb_wr_en[value_buffer] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // AGC step
  // ----------------------------------------------------------------------------

  logic       agc_reload_pending;
  logic       agc_rise;
  logic       agc_fall;
  logic       slot_kept;
  logic [3:0] agc_shift;
  logic [3:0] length_units;

  assign slot_kept    = count_close & count_keep;
  assign length_units = {1'b0, data_length} + 4'd3;
  assign agc_rise     = (over_count > {4'd0, length_units, 6'd0}) & (slot_shift < SHIFT_MAX);
  assign agc_fall     = (small_count > {1'b0, length_units, 9'd0}) & (slot_shift != 4'd0);

  // A configuration taken at a boundary loads the starting shift, and the close
  // of the snapshot before that boundary must not step it afterwards.
  always_ff @(posedge clk_control or negedge rst_n) begin : p_agc
    if (!rst_n) begin
      agc_shift          <= '0;
      agc_reload_pending <= 1'b0;
    end else if (config_take) begin
      agc_shift          <= new_shift;
      agc_reload_pending <= ~(slot_boundary & adc_first);
    end else if (count_close) begin
      agc_reload_pending <= 1'b0;

      if (!agc_reload_pending && count_keep && config_auto) begin
        if (agc_rise) begin
          agc_shift <= slot_shift + 4'd1;
        end else if (agc_fall) begin
          agc_shift <= slot_shift - 4'd1;
        end
      end
    end else if (slot_boundary && adc_first) begin
      agc_reload_pending <= 1'b0;
    end
  end

  assign agc_shift_next = agc_shift;

  // ----------------------------------------------------------------------------
  // Buffer states
  // ----------------------------------------------------------------------------

  logic last_ready;

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    always_ff @(posedge clk_control or negedge rst_n) begin : p_state
      if (!rst_n) begin
        buffer_state[index] <= BUFFER_FREE;
      end else if (slot_allocate && buffer_next == index) begin
        buffer_state[index] <= BUFFER_FILLING;
      end else if (slot_discard && slot_buffer == index) begin
        buffer_state[index] <= BUFFER_FREE;
      end else if (slot_kept && count_buffer == index) begin
        buffer_state[index] <= BUFFER_READY;
      end else if (buffer_release[index] && buffer_state[index] == BUFFER_READY) begin
        buffer_state[index] <= BUFFER_FREE;
      end
    end

    assign buffer_ready[index] = buffer_state[index] == BUFFER_READY;
  end

  always_ff @(posedge clk_control or negedge rst_n) begin : p_older
    if (!rst_n) begin
      last_ready <= 1'b0;
    end else if (slot_kept) begin
      last_ready <= count_buffer;
    end
  end

  assign buffer_older = (buffer_ready[0] & buffer_ready[1]) ? ~last_ready : buffer_ready[1];

  // ----------------------------------------------------------------------------
  // Control gate activity
  // ----------------------------------------------------------------------------

  // Next-state activity of the registers above and of the buffer writes.
  // The capture branch's registers hold while its gate is closed, so with
  // capture off and no new configuration only their own pulses can act.
  assign active = config_enable
               | config_differs
               | adc_first
               | count_close
               | slot_active
               | (sb_wr_en != 2'b00);

endmodule
