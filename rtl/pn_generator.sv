// ----------------------------------------------------------------------------
// pn_generator.sv  Short-code jump and shadow code loading
// ----------------------------------------------------------------------------

module pn_generator #(
  parameter int SLICES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pass_issue,
  input  logic [14:0] pass_chip,

  input  logic        sample_start,
  input  logic        corr_start,

  output logic [1:0]  pn_data,
  output logic        pn_shift,
  output logic        pn_loaded
);

  localparam int CHIPS = 12 * SLICES;

  // Feedback taps of x^15 below the leading term
  localparam logic [14:0] POLY_I = 15'h23A1;
  localparam logic [14:0] POLY_Q = 15'h1C79;

  localparam logic [14:0] INSERTED_CHIP = 15'h7FFF;

  // ----------------------------------------------------------------------------
  // Constant tables
  // ----------------------------------------------------------------------------

  function automatic logic [14:0] times_x(input logic [14:0] value, input logic [14:0] poly);
    return {value[13:0], 1'b0} ^ (value[14] ? poly : 15'd0);
  endfunction

  // Row k holds x^(2k) mod P
  function automatic logic [224:0] square_table(input logic [14:0] poly);
    logic [14:0] power;
    power = 15'd1;
    square_table = '0;
    for (int k = 0; k < 15; k++) begin
      square_table[15*k +: 15] = power;
      power = times_x(times_x(power, poly), poly);
    end
  endfunction

  // Row t holds chips t to t+14. The run of 14 zeros ahead of chip 0 fixes
  // the state, and the recurrence gives every later chip.
  function automatic logic [224:0] window_table(input logic [14:0] poly);
    logic [42:0] chips;
    chips = 43'd1 << 14;
    for (int n = 15; n < 43; n++) begin
      chips[n] = ^(chips[n-15 +: 15] & poly);
    end
    for (int t = 0; t < 15; t++) begin
      window_table[15*t +: 15] = chips[t+14 +: 15];
    end
  endfunction

  localparam logic [224:0] SQUARE_I = square_table(POLY_I);
  localparam logic [224:0] SQUARE_Q = square_table(POLY_Q);
  localparam logic [224:0] WINDOW_I = window_table(POLY_I);
  localparam logic [224:0] WINDOW_Q = window_table(POLY_Q);

  function automatic logic [14:0] square(input logic [14:0] value, input logic [224:0] table_rows);
    square = '0;
    for (int k = 0; k < 15; k++) begin
      square = square ^ (value[k] ? table_rows[15*k +: 15] : 15'd0);
    end
  endfunction

  function automatic logic [14:0] window(input logic [14:0] residue, input logic [224:0] table_rows);
    for (int t = 0; t < 15; t++) begin
      window[t] = ^(residue & table_rows[15*t +: 15]);
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Pass tracking
  // ----------------------------------------------------------------------------

  // The shadow may be refilled only after the previous pass's tag has
  // loaded every slice, which corr_start marks.
  logic tag_in_filter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_in_filter <= 1'b0;
    end else if (sample_start) begin
      tag_in_filter <= 1'b1;
    end else if (corr_start) begin
      tag_in_filter <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Jump and shift sequence
  // ----------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    JUMP,
    WINDOW,
    WAIT,
    SHIFT,
    LOADED
  } state_t;

  state_t      state;
  logic [3:0]  bit_index;
  logic [14:0] residue_i;
  logic [14:0] residue_q;
  logic [14:0] state_i;
  logic [14:0] state_q;
  logic [14:0] chip;
  logic [6:0]  remaining;

  logic [14:0] squared_i;
  logic [14:0] squared_q;
  logic        inserted;

  assign squared_i = square(residue_i, SQUARE_I);
  assign squared_q = square(residue_q, SQUARE_Q);
  assign inserted  = chip == INSERTED_CHIP;
  assign pn_loaded = state == LOADED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      bit_index <= '0;
      residue_i <= '0;
      residue_q <= '0;
      state_i   <= '0;
      state_q   <= '0;
      chip      <= '0;
      remaining <= '0;
      pn_data   <= '0;
      pn_shift  <= 1'b0;
    end else begin
      pn_shift <= 1'b0;

      case (state)
        IDLE: begin
          if (pass_issue) begin
            chip      <= pass_chip;
            bit_index <= 4'd14;
            residue_i <= 15'd1;
            residue_q <= 15'd1;
            state     <= JUMP;
          end
        end

        // Square and multiply, most significant bit first
        JUMP: begin
          residue_i <= chip[bit_index] ? times_x(squared_i, POLY_I) : squared_i;
          residue_q <= chip[bit_index] ? times_x(squared_q, POLY_Q) : squared_q;
          bit_index <= bit_index - 4'd1;
          if (bit_index == 4'd0) begin
            state <= WINDOW;
          end
        end

        WINDOW: begin
          state_i   <= window(residue_i, WINDOW_I);
          state_q   <= window(residue_q, WINDOW_Q);
          remaining <= 7'(CHIPS);
          state     <= WAIT;
        end

        WAIT: begin
          if (!tag_in_filter) begin
            state <= SHIFT;
          end
        end

        // Chip 32,767 is the inserted zero, so the state holds for it
        SHIFT: begin
          pn_data   <= inserted ? 2'b00 : {state_q[0], state_i[0]};
          pn_shift  <= 1'b1;
          chip      <= chip + 15'd1;
          remaining <= remaining - 7'd1;
          if (!inserted) begin
            state_i <= {^(state_i & POLY_I), state_i[14:1]};
            state_q <= {^(state_q & POLY_Q), state_q[14:1]};
          end
          if (remaining == 7'd1) begin
            state <= LOADED;
          end
        end

        LOADED: begin
          if (sample_start) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
