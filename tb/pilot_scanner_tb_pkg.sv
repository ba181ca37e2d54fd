// ----------------------------------------------------------------------------
// pilot_scanner_tb_pkg.sv  Shared bench state and the converter signal
// ----------------------------------------------------------------------------

package pilot_scanner_tb_pkg;

  // ----------------------------------------------------------------------------
  // Time base
  // ----------------------------------------------------------------------------

  localparam longint PHASE_PERIOD = 48 * 65536;

  real    clk_period_ns = 8.4771;
  longint cycle         = 0;
  longint zero_cycle    = 0;
  longint old_zero      = 0;

  // ----------------------------------------------------------------------------
  // Signal at the converter inputs
  // ----------------------------------------------------------------------------

  int          signal_seed  = 1;
  int          signal_noise = 0;
  int          pilot_count  = 0;
  int          pilot_delay  [8];
  int          pilot_gain_i [8];
  int          pilot_gain_q [8];
  logic [1:0]  pn_chip      [32768];

  // ----------------------------------------------------------------------------
  // Converter clock record
  // ----------------------------------------------------------------------------

  // Paused until the first core reset has ended, because from a random start
  // the netlist's converter clock can rise and fall at time 0.
  bit     adc_checks_paused = 1'b1;
  int     adc_starts        = 0;
  longint adc_start_cycle   = 0;
  int     adc_errors        = 0;

  function automatic longint phase_count(input longint at_cycle);
    longint count;
    count = at_cycle - (at_cycle >= zero_cycle ? zero_cycle : old_zero);
    count = count % PHASE_PERIOD;
    if (count < 0) count += PHASE_PERIOD;
    return count;
  endfunction

  function automatic int noise_of(input longint count, input int channel);
    bit [31:0] mixed;
    int        total;
    mixed = 32'(count) * 32'h9E3779B1 + 32'(channel) * 32'h85EBCA77 + 32'(signal_seed);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    mixed = mixed * 32'h297A2D39;
    mixed = mixed ^ (mixed >> 15);
    total = int'(mixed[7:0]) + int'(mixed[15:8]) + int'(mixed[23:16]) + int'(mixed[31:24]) - 510;
    return (total * signal_noise) >>> 8;
  endfunction

  function automatic int limit10(input int value);
    if (value > 511) return 511;
    if (value < -512) return -512;
    return value;
  endfunction

  // Converter sample for the edge whose counter value is count
  function automatic void converter_sample(input longint count, output int value_i, output int value_q);
    longint late;
    int     chip;
    int     code_i;
    int     code_q;
    value_i = noise_of(count, 0);
    value_q = noise_of(count, 1);
    for (int index = 0; index < pilot_count; index++) begin
      late = (count - longint'(pilot_delay[index])) % PHASE_PERIOD;
      if (late < 0) late += PHASE_PERIOD;
      chip   = int'(late / 96);
      code_i = pn_chip[chip][0] ? -1 : 1;
      code_q = pn_chip[chip][1] ? -1 : 1;
      value_i += pilot_gain_i[index] * code_i - pilot_gain_q[index] * code_q;
      value_q += pilot_gain_i[index] * code_q + pilot_gain_q[index] * code_i;
    end
    value_i = limit10(value_i);
    value_q = limit10(value_q);
  endfunction

endpackage
