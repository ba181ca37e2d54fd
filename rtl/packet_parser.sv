// ----------------------------------------------------------------------------
// packet_parser.sv  Host packet checks, configuration and search hand-off
// ----------------------------------------------------------------------------

module packet_parser #(
  parameter int SLICES    = 8,
  parameter int ADDR_BITS = 4
) (
  input  logic               clk,
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               clear,

  output logic               link_open,

  output logic               fifo_read,
  input  logic [8:0]         fifo_data,
  input  logic [ADDR_BITS:0] fifo_used,

  output logic [15:0]        capture_config,
  output logic [7:0]         dropped_count,

  output logic               search_push,
  output logic [7:0]         search_id,
  output logic [15:0]        search_base,
  output logic [6:0]         search_windows,
  output logic [4:0]         search_coherent,
  output logic [7:0]         search_intervals,
  output logic [4:0]         search_shift,
  input  logic               queue_full,

  output logic               reply_valid,
  output logic               reply_status,
  output logic               reply_ident,
  output logic [7:0]         reply_id,
  output logic [1:0]         reply_code,
  input  logic               reply_take,

  output logic               active
);

  // ----------------------------------------------------------------------------
  // Packet types and codes
  // ----------------------------------------------------------------------------

  localparam logic [7:0] TYPE_CONFIG   = 8'h01;
  localparam logic [7:0] TYPE_SEARCH   = 8'h02;
  localparam logic [7:0] TYPE_STATUS   = 8'h03;
  localparam logic [7:0] TYPE_IDENT    = 8'h04;

  localparam logic [3:0] LENGTH_CONFIG = 4'd4;
  localparam logic [3:0] LENGTH_SEARCH = 4'd10;
  localparam logic [3:0] LENGTH_STATUS = 4'd2;
  localparam logic [3:0] LENGTH_IDENT  = 4'd2;

  localparam logic [1:0] CODE_QUEUE_FULL  = 2'd1;
  localparam logic [1:0] CODE_BAD_SETTING = 2'd2;
  localparam logic [1:0] CODE_TOO_LONG    = 2'd3;

  // Largest coherent count whose span 24 x SLICES x M + 1023 fits each
  // capture length code; codes 6 and 7 act as 5.
  localparam int SPAN_STEP = 24 * SLICES;

  function automatic logic [4:0] coherent_limit(input logic [2:0] length_code);
    case (length_code)
      3'd0:    return 5'((1536 - 1023) / SPAN_STEP);
      3'd1:    return 5'((2048 - 1023) / SPAN_STEP);
      3'd2:    return 5'((2560 - 1023) / SPAN_STEP);
      3'd3:    return 5'((3072 - 1023) / SPAN_STEP);
      3'd4:    return 5'((3584 - 1023) / SPAN_STEP);
      default: return 5'((4096 - 1023) / SPAN_STEP);
    endcase
  endfunction

  typedef enum logic [1:0] {
    RECEIVE,
    CHECK,
    REPLY
  } parser_state_t;

  parser_state_t state;

  logic [7:0]  byte_data;
  logic        byte_last;
  logic [3:0]  byte_count;
  logic [7:0]  checksum;
  logic [7:0]  packet_type;
  logic [63:0] fields;
  logic [8:0]  config_bits;

  assign byte_data = fifo_data[7:0];
  assign byte_last = fifo_data[8];

  // ----------------------------------------------------------------------------
  // Byte intake
  // ----------------------------------------------------------------------------

  assign fifo_read = state == RECEIVE && fifo_used != '0;

  // Bytes other than the check shift through fields, so a packet of the
  // right length leaves each field at a fixed place, counted from its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count  <= '0;
      checksum    <= '0;
      packet_type <= '0;
      fields      <= '0;
    end else if (clear || state == CHECK) begin
      byte_count  <= '0;
      checksum    <= '0;
    end else if (fifo_read) begin
      byte_count  <= byte_count == 4'hf ? byte_count : byte_count + 4'd1;
      checksum    <= checksum + byte_data;
      if (byte_count == '0) begin
        packet_type <= byte_data;
      end
      if (!byte_last) begin
        fields <= {fields[55:0], byte_data};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  logic       well_formed;
  logic       bad_setting;
  logic       too_long;
  logic [1:0] reject_code;
  logic [7:0] windows_field;
  logic [7:0] coherent_field;
  logic [7:0] intervals_field;
  logic [7:0] shift_field;

  assign windows_field   = fields[39:32];
  assign coherent_field  = fields[31:24];
  assign intervals_field = fields[23:16];
  assign shift_field     = fields[15:8];

  assign well_formed = checksum == '0
                    && (packet_type == TYPE_CONFIG && byte_count == LENGTH_CONFIG
                     || packet_type == TYPE_SEARCH && byte_count == LENGTH_SEARCH
                     || packet_type == TYPE_STATUS && byte_count == LENGTH_STATUS
                     || packet_type == TYPE_IDENT  && byte_count == LENGTH_IDENT);

  assign bad_setting = windows_field == '0
                    || windows_field > 8'd64
                    || coherent_field == '0
                    || coherent_field > 8'd16
                    || intervals_field == '0
                    || shift_field > 8'd31;

  assign too_long = coherent_field[4:0] > coherent_limit(config_bits[8:6]);

  always_comb begin
    if (bad_setting) begin
      reject_code = CODE_BAD_SETTING;
    end else if (too_long) begin
      reject_code = CODE_TOO_LONG;
    end else if (queue_full) begin
      reject_code = CODE_QUEUE_FULL;
    end else begin
      reject_code = '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Actions
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= RECEIVE;
      search_push  <= 1'b0;
      reply_status <= 1'b0;
      reply_ident  <= 1'b0;
      reply_code   <= '0;
    end else if (clear) begin
      state        <= RECEIVE;
      search_push  <= 1'b0;
    end else begin
      search_push <= 1'b0;
      case (state)
        RECEIVE: begin
          if (fifo_read && byte_last) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= RECEIVE;
          if (well_formed && packet_type == TYPE_STATUS) begin
            state        <= REPLY;
            reply_status <= 1'b1;
            reply_ident  <= 1'b0;
          end
          if (well_formed && packet_type == TYPE_IDENT) begin
            state        <= REPLY;
            reply_status <= 1'b0;
            reply_ident  <= 1'b1;
          end
          if (well_formed && packet_type == TYPE_SEARCH) begin
            if (reject_code == '0) begin
              search_push <= 1'b1;
            end else begin
              state        <= REPLY;
              reply_status <= 1'b0;
              reply_ident  <= 1'b0;
              reply_code   <= reject_code;
            end
          end
        end
        default: begin
          if (reply_take) begin
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  assign reply_valid = state == REPLY;
  assign reply_id    = fields[63:56];

  // Next-state activity for the control gate: every register here moves
  // only on a byte read or outside RECEIVE, and a push is set only in CHECK.
  // A byte waiting in the FIFO and the clear open the gate directly.
  assign active = state != RECEIVE || fifo_read;

  // ----------------------------------------------------------------------------
  // Search fields
  // ----------------------------------------------------------------------------

  assign search_id        = fields[63:56];
  assign search_base      = fields[55:40];
  assign search_windows   = windows_field[6:0];
  assign search_coherent  = coherent_field[4:0];
  assign search_intervals = intervals_field;
  assign search_shift     = shift_field[4:0];

  // ----------------------------------------------------------------------------
  // Configuration, dropped count and link state
  // ----------------------------------------------------------------------------

  // Neither is touched by the host reset's clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_bits   <= '0;
      dropped_count <= '0;
    end else if (state == CHECK && !clear) begin
      if (well_formed && packet_type == TYPE_CONFIG) begin
        config_bits <= fields[8:0];
      end
      if (!well_formed && dropped_count != 8'hff) begin
        dropped_count <= dropped_count + 8'd1;
      end
    end
  end

  assign capture_config = {7'd0, config_bits};

  // Ungated, so that the link opens after a reset of the core alone
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      link_open <= 1'b0;
    end else begin
      link_open <= !clear;
    end
  end

endmodule
