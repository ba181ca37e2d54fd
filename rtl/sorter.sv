// ----------------------------------------------------------------------------
// sorter.sv  Sixteen strongest offsets, local-peak admission
// ----------------------------------------------------------------------------

module sorter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        energy_valid,
  input  logic [15:0] energy_offset,
  input  logic [23:0] energy_value,
  input  logic [7:0]  energy_count,
  input  logic [5:0]  energy_phase,
  input  logic        energy_first,
  input  logic        energy_last,

  output logic        search_done,
  input  logic        sorter_clear,

  output logic [4:0]  entry_count,
  input  logic [3:0]  entry_index,
  output logic [15:0] entry_offset,
  output logic [23:0] entry_energy,
  output logic [7:0]  entry_intervals,
  output logic [5:0]  entry_phase
);

  localparam int ENTRIES = 16;

  // ----------------------------------------------------------------------------
  // Held offset awaiting its successor
  // ----------------------------------------------------------------------------

  logic        held_valid;
  logic        held_rises;
  logic        held_last;
  logic [23:0] held_energy;
  logic [15:0] held_offset;
  logic [7:0]  held_count;
  logic [5:0]  held_phase;

  // The held offset stays across the gap between windows, so the last offset
  // of one window is judged against the first of the next. Only the search's
  // own ends see a neighbour of 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (sorter_clear) begin
      held_valid <= 1'b0;
    end else if (energy_valid) begin
      held_valid <= 1'b1;
    end else if (held_last) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      held_rises  <= energy_first || energy_value >= held_energy;
      held_last   <= energy_last;
      held_energy <= energy_value;
      held_offset <= energy_offset;
      held_count  <= energy_count;
      held_phase  <= energy_phase;
    end
  end

  // ----------------------------------------------------------------------------
  // Peak test
  // ----------------------------------------------------------------------------

  logic        judge;
  logic [23:0] successor;
  logic        peak;

  assign judge     = held_valid && (energy_valid || held_last);
  assign successor = held_last ? 24'd0 : energy_value;
  assign peak      = held_rises && held_energy > successor;

  logic        cand_valid;
  logic        cand_last;
  logic [23:0] cand_energy;
  logic [15:0] cand_offset;
  logic [7:0]  cand_count;
  logic [5:0]  cand_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_last  <= 1'b0;
    end else begin
      cand_valid <= judge && peak;
      cand_last  <= judge && held_last;
    end
  end

  always_ff @(posedge clk) begin
    cand_energy <= held_energy;
    cand_offset <= held_offset;
    cand_count  <= held_count;
    cand_phase  <= held_phase;
  end

  // ----------------------------------------------------------------------------
  // Compare and insert
  // ----------------------------------------------------------------------------

  // Entries from entry_count on are empty and hold stale values, so the list
  // needs no clear and a candidate always passes an empty entry.
  logic [ENTRIES-1:0][23:0] list_energy;
  logic [ENTRIES-1:0][15:0] list_offset;
  logic [ENTRIES-1:0][7:0]  list_count;
  logic [ENTRIES-1:0][5:0]  list_phase;
  logic [ENTRIES-1:0]       occupied;
  logic [ENTRIES-1:0]       stays;
  logic [ENTRIES-1:0]       lands;

  // A candidate lands in the first entry that does not stay, and every entry
  // below it moves down by one. An entry of equal energy stays above.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      occupied[entry] = 5'(entry) < entry_count;
      stays[entry]    = occupied[entry] && list_energy[entry] >= cand_energy;
    end
    lands = ~stays & {stays[ENTRIES-2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (cand_valid) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (lands[entry]) begin
          list_energy[entry] <= cand_energy;
          list_offset[entry] <= cand_offset;
          list_count[entry]  <= cand_count;
          list_phase[entry]  <= cand_phase;
        end else if (!stays[entry] && entry > 0) begin
          list_energy[entry] <= list_energy[entry-1];
          list_offset[entry] <= list_offset[entry-1];
          list_count[entry]  <= list_count[entry-1];
          list_phase[entry]  <= list_phase[entry-1];
        end
      end
    end
  end

  // A full list keeps its count whether the candidate displaces the last
  // entry or is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else if (sorter_clear) begin
      entry_count <= '0;
    end else if (cand_valid && !entry_count[4]) begin
      entry_count <= entry_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done <= 1'b0;
    end else begin
      search_done <= cand_last;
    end
  end

  // ----------------------------------------------------------------------------
  // Entry read port
  // ----------------------------------------------------------------------------

  // Empty entries read as zero
  logic read_occupied;

  assign read_occupied   = {1'b0, entry_index} < entry_count;
  assign entry_offset    = read_occupied ? list_offset[entry_index] : 16'd0;
  assign entry_energy    = read_occupied ? list_energy[entry_index] : 24'd0;
  assign entry_intervals = read_occupied ? list_count[entry_index]  : 8'd0;
  assign entry_phase     = read_occupied ? list_phase[entry_index]  : 6'd0;

endmodule
