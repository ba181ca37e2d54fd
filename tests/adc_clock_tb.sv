// ----------------------------------------------------------------------------
// adc_clock_tb.sv  Converter clock phases across resets and test exit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module adc_clock_tb;

  localparam real CLK_PERIOD_NS       = 8.4771;
  localparam real HOST_PERIOD_NS      = 20.0;
  localparam real HOST_OFFSET_NS      = 3.7;
  localparam real HIGH_NS             = 12.0 * CLK_PERIOD_NS;
  localparam real PERIOD_NS           = 24.0 * CLK_PERIOD_NS;
  localparam real TOLERANCE_NS        = 0.1;
  localparam real PULSE_MIN_NS        = 91.55;
  localparam real TIME_SLACK_NS       = 0.001;
  localparam int  RESET_CYCLES        = 8;
  localparam int  LONG_RESET_CYCLES   = 40;
  localparam int  TEST_RESET_CYCLES   = 13;
  localparam int  TEST_RELEASE_CYCLES = 10;
  localparam int  FALL_LIMIT_CYCLES   = 12;
  localparam int  KNOWN_CYCLES        = 13;
  localparam int  START_LIMIT_CYCLES  = 49;
  localparam int  RESTART_CYCLES      = 3;
  localparam int  STOP_CYCLES         = 40;
  localparam int  RUN_RISES           = 4;
  localparam int  FAULT_LINES         = 200;
  localparam int  PATTERN_SEED        = 7919;
  localparam real WATCHDOG_NS         = 1.5e6;

  localparam int  OFFSETS             = 5;
  localparam int  LONG_CASES          = 6;
  localparam int  OFF_CASES           = 6;
  localparam int  TEST_PATTERNS       = 8;
  localparam int  RESET_CASES         = 24 * OFFSETS + LONG_CASES + 1;

  // Reset and capture-off points within the clk cycle and divider period
  function automatic real offset_ns(input int index);
    case (index % OFFSETS)
      0:       return 0.3;
      1:       return 2.0;
      2:       return 4.24;
      3:       return 6.5;
      default: return 8.2;
    endcase
  endfunction

  function automatic int long_phase(input int index);
    case (index)
      0:       return 0;
      1:       return 5;
      2:       return 11;
      3:       return 12;
      4:       return 18;
      default: return 23;
    endcase
  endfunction

  function automatic int off_phase(input int index);
    case (index)
      0:       return 0;
      1:       return 5;
      2:       return 10;
      3:       return 12;
      4:       return 17;
      default: return 22;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------------

  logic        clk             = 1'b0;
  logic        host_clk        = 1'b0;
  logic        rst_n           = 1'b1;
  logic        host_rst_n      = 1'b1;
  logic        test_mode       = 1'b0;
  logic        capture_request = 1'b0;
  logic        capture_run;

  wire         clk_core;
  wire         clk_control;
  wire         clk_search;
  wire         clk_capture;
  wire         clk_pn;
  wire         clk_host;
  wire         clk_link;
  wire         clk_adc;
  wire         adc_clk;
  wire         rst_core_n;
  wire         rst_host_n;
  wire         host_clear;
  wire  [21:0] phase_count;
  wire         phase_jump;
  wire         strobe_taken;
  wire  [4:0]  adc_phase;
  wire         adc_first;

  clock_reset dut (
    .clk             (clk),
    .host_clk        (host_clk),
    .rst_n           (rst_n),
    .host_rst_n      (host_rst_n),
    .gps_strobe      (1'b0),
    .test_mode       (test_mode),
    .capture_run     (capture_run),
    .search_clock_on (1'b0),
    .pn_clock_on     (1'b0),
    .link_active     (1'b0),
    .search_active   (1'b0),
    .capture_active  (1'b0),
    .buffer_active   (1'b0),
    .rx_waiting      (1'b0),
    .host_active     (1'b0),
    .tx_waiting      (1'b0),
    .clk_core        (clk_core),
    .clk_control     (clk_control),
    .clk_search      (clk_search),
    .clk_capture     (clk_capture),
    .clk_pn          (clk_pn),
    .clk_host        (clk_host),
    .clk_link        (clk_link),
    .clk_adc         (clk_adc),
    .adc_clk         (adc_clk),
    .rst_core_n      (rst_core_n),
    .rst_host_n      (rst_host_n),
    .host_clear      (host_clear),
    .phase_count     (phase_count),
    .phase_jump      (phase_jump),
    .strobe_taken    (strobe_taken),
    .adc_phase       (adc_phase),
    .adc_first       (adc_first)
  );

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // Each edge is placed at its exact multiple of the half period, rounded to
  // the picosecond, because a repeated rounded half period would drift by
  // 11 ps over the 12 cycles of a converter clock phase.
  longint clk_toggles = 0;
  int    clk_rises          = 0;

  initial begin : p_clk
    forever begin
      clk_toggles++;
      #(real'(clk_toggles) * CLK_PERIOD_NS / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  always @(posedge clk) clk_rises++;

  function automatic real rise_time(input int rise_index);
    return real'(2 * rise_index - 1) * CLK_PERIOD_NS / 2.0;
  endfunction

  initial begin : p_host_clk
    #(HOST_OFFSET_NS);
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  // ----------------------------------------------------------------------------
  // Capture configuration register
  // ----------------------------------------------------------------------------

  // Cleared by the core reset as the chip's configuration register is
  always @(posedge clk or negedge rst_core_n) begin : p_capture_run
    if (!rst_core_n) begin
      capture_run <= 1'b0;
    end else begin
      capture_run <= capture_request;
    end
  end

  // ----------------------------------------------------------------------------
  // Faults and counts
  // ----------------------------------------------------------------------------

  string case_label         = "power-up";
  int    faults             = 0;
  int    cases              = 0;
  int    highs              = 0;
  int    lows               = 0;
  int    periods            = 0;
  int    case_highs         = 0;
  int    case_lows          = 0;
  int    case_periods       = 0;
  real   shortest_high      = 1.0e9;
  real   longest_high       = 0.0;
  real   shortest_low       = 1.0e9;
  real   case_shortest_high = 1.0e9;
  real   case_shortest_low  = 1.0e9;

  task automatic fault(input string text);
    faults++;
    if (faults <= FAULT_LINES) begin
      $display("ADC_CLOCK FAIL %0.3f ns, %s: %s", $realtime, case_label, text);
    end
    if (faults == FAULT_LINES) begin
      $display("ADC_CLOCK FAIL further faults counted but not shown");
    end
  endtask

  // ----------------------------------------------------------------------------
  // Converter clock watch
  // ----------------------------------------------------------------------------

  bit   armed         = 1'b0;
  bit   known_watch   = 1'b0;
  bit   quiet_watch   = 1'b0;
  bit   reset_hold    = 1'b0;
  bit   capture_seen  = 1'b0;
  bit   first_pending = 1'b0;
  bit   have_rise     = 1'b0;
  bit   have_fall     = 1'b0;
  logic adc_previous  = 1'bx;
  real   last_rise_ns       = 0.0;
  real   last_fall_ns       = 0.0;
  real   steady_since       = 0.0;
  real   capture_on_ns      = 0.0;
  int    rises_seen         = 0;
  int    rise_edge          = 0;
  event rise_event;

  // Capture as the divider sampled it at the last clock edge
  always @(negedge clk) begin : p_capture_seen
    capture_seen = capture_run === 1'b1;

    if (known_watch && adc_clk !== 1'b0 && adc_clk !== 1'b1) begin
      fault($sformatf("adc_clk is %b", adc_clk));
    end
    if (test_mode === 1'b1 && adc_clk !== 1'b0) begin
      fault($sformatf("adc_clk is %b with test_mode high", adc_clk));
    end
  end

  always @(negedge rst_n) begin : p_reset_seen
    armed        = 1'b1;
    reset_hold   = 1'b1;
    steady_since = $realtime;
  end

  always @(capture_run or test_mode) begin : p_disturbance
    steady_since = $realtime;
  end

  always @(posedge capture_run) begin : p_capture_on
    reset_hold    = 1'b0;
    first_pending = 1'b1;
    capture_on_ns = $realtime;
  end

  task automatic adc_rise(input real now);
    real low;
    real period;

    if (reset_hold) begin
      fault("adc_clk rose after rst_n fell and before capture was on again");
    end
    if (!capture_seen) begin
      fault("adc_clk rose while capture was off");
    end

    if (first_pending && now - capture_on_ns > real'(START_LIMIT_CYCLES) * CLK_PERIOD_NS + TIME_SLACK_NS) begin
      fault($sformatf("first rise %0.3f ns after capture on, limit %0d cycles", now - capture_on_ns, START_LIMIT_CYCLES));
    end
    first_pending = 1'b0;

    // Low phase between two high phases
    if (have_fall) begin
      low = now - last_fall_ns;
      lows++;
      case_lows++;
      if (low < shortest_low) shortest_low = low;
      if (low < case_shortest_low) case_shortest_low = low;
      if (low < PULSE_MIN_NS) begin
        fault($sformatf("low phase of %0.3f ns, under %0.3f ns", low, PULSE_MIN_NS));
      end

      // Running periods
      if (have_rise && last_rise_ns > steady_since) begin
        period = now - last_rise_ns;
        periods++;
        case_periods++;
        if (period < PERIOD_NS - TOLERANCE_NS || period > PERIOD_NS + TOLERANCE_NS) begin
          fault($sformatf("period of %0.3f ns while capture ran, expected %0.3f ns", period, PERIOD_NS));
        end
        if (low < HIGH_NS - TOLERANCE_NS || low > HIGH_NS + TOLERANCE_NS) begin
          fault($sformatf("low phase of %0.3f ns while capture ran, expected %0.3f ns", low, HIGH_NS));
        end
      end
    end

    have_rise    = 1'b1;
    last_rise_ns = now;
    rise_edge    = clk_rises;
    rises_seen++;
    -> rise_event;
  endtask

  task automatic adc_fall(input real now);
    real high;

    if (have_rise) begin
      high = now - last_rise_ns;
      highs++;
      case_highs++;
      if (high < shortest_high) shortest_high = high;
      if (high > longest_high) longest_high = high;
      if (high < case_shortest_high) case_shortest_high = high;
      if (high < HIGH_NS - TOLERANCE_NS || high > HIGH_NS + TOLERANCE_NS) begin
        fault($sformatf("high phase of %0.3f ns, expected %0.3f ns (converter minimum %0.3f ns)", high, HIGH_NS, PULSE_MIN_NS));
      end
    end

    have_fall    = 1'b1;
    last_fall_ns = now;
  endtask

  always @(adc_clk) begin : p_adc_watch
    if (known_watch && adc_clk !== 1'b0 && adc_clk !== 1'b1) begin
      fault($sformatf("adc_clk is %b", adc_clk));
    end
    if (quiet_watch) begin
      fault($sformatf("adc_clk changed to %b during the test-mode exit", adc_clk));
    end

    if (armed && adc_previous === 1'b0 && adc_clk === 1'b1) begin
      adc_rise($realtime);
    end else if (armed && adc_previous === 1'b1 && adc_clk === 1'b0) begin
      adc_fall($realtime);
    end

    adc_previous = adc_clk;
  end

  // ----------------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------------

  task automatic wait_until(input real target_ns);
    if (target_ns < $realtime) begin
      fault($sformatf("bench step planned for %0.3f ns is already past", target_ns));
    end else begin
      #(target_ns - $realtime);
    end
  endtask

  task automatic wait_rises(input int count);
    int target;
    int limit;

    target = rises_seen + count;
    limit  = clk_rises + START_LIMIT_CYCLES + 24 * count + 4;
    while (rises_seen < target && clk_rises < limit) begin
      @(rise_event or posedge clk);
    end
    if (rises_seen < target) begin
      fault($sformatf("%0d of %0d adc_clk rises seen", count - (target - rises_seen), count));
    end
  endtask

  task automatic capture_on();
    @(negedge clk);
    capture_request = 1'b1;
    wait (capture_run === 1'b1);
  endtask

  task automatic capture_off();
    @(negedge clk);
    capture_request = 1'b0;
  endtask

  task automatic expect_low(input string when);
    if (adc_clk !== 1'b0) begin
      fault($sformatf("adc_clk is %b %s", adc_clk, when));
    end
  endtask

  task automatic start_case(input string label);
    case_label         = label;
    case_highs         = 0;
    case_lows          = 0;
    case_periods       = 0;
    case_shortest_high = 1.0e9;
    case_shortest_low  = 1.0e9;
  endtask

  // A case that fails to see its phases fails, so a bench that measured
  // nothing cannot pass
  task automatic end_case(input int expected_highs, input int expected_lows, input int expected_periods);
    cases++;
    if (case_highs != expected_highs || case_lows != expected_lows || case_periods != expected_periods) begin
      fault($sformatf("%0d high phases, %0d low phases and %0d periods measured, expected %0d, %0d and %0d",
                      case_highs, case_lows, case_periods, expected_highs, expected_lows, expected_periods));
    end
    $display("ADC_CLOCK case %s: %0d high phases, shortest %0.3f ns, %0d low phases, shortest %0.3f ns, %0d periods",
             case_label, case_highs, case_shortest_high, case_lows, case_shortest_low, case_periods);
  endtask

  // Capture is stopped in the high phase of the last rise, so that phase
  // and its period run out before the next case
  task automatic stop_capture();
    capture_off();
    @(negedge capture_run);
    fork
      begin
        #(real'(FALL_LIMIT_CYCLES) * CLK_PERIOD_NS);
        expect_low("12 cycles after capture off");
      end
      repeat (STOP_CYCLES) @(posedge clk);
    join
    expect_low("after capture off");
  endtask

  // ----------------------------------------------------------------------------
  // Reset during capture
  // ----------------------------------------------------------------------------

  task automatic reset_case(input string label, input real delay_ns, input int low_cycles);
    real fall_ns;

    start_case(label);
    capture_on();
    wait_rises(RUN_RISES);

    fall_ns = rise_time(rise_edge) + delay_ns;
    wait_until(fall_ns);
    rst_n           = 1'b0;
    capture_request = 1'b0;
    fork
      begin
        #(real'(low_cycles) * CLK_PERIOD_NS);
        rst_n = 1'b1;
      end
      begin
        #(real'(FALL_LIMIT_CYCLES) * CLK_PERIOD_NS);
        expect_low("12 cycles after rst_n fell");
      end
    join

    wait (rst_core_n === 1'b1);
    repeat (RESTART_CYCLES) @(posedge clk);
    capture_on();
    wait_rises(RUN_RISES);
    stop_capture();
    end_case(2 * RUN_RISES, 2 * RUN_RISES, 2 * (RUN_RISES - 1));
  endtask

  // ----------------------------------------------------------------------------
  // Capture off
  // ----------------------------------------------------------------------------

  task automatic capture_off_case(input int phase, input real offset_ns);
    start_case($sformatf("capture off phase %0d offset %0.3f", phase, offset_ns));
    capture_on();
    wait_rises(RUN_RISES);

    wait_until(rise_time(rise_edge + phase) + offset_ns);
    capture_request = 1'b0;
    @(negedge capture_run);
    fork
      begin
        #(real'(FALL_LIMIT_CYCLES) * CLK_PERIOD_NS);
        expect_low("12 cycles after capture off");
      end
      repeat (STOP_CYCLES) @(posedge clk);
    join
    expect_low("after capture off");
    end_case(RUN_RISES, RUN_RISES, RUN_RISES - 1);
  endtask

  // ----------------------------------------------------------------------------
  // Power-up from unknown registers
  // ----------------------------------------------------------------------------

  task automatic power_up_case();
    start_case("power-up");
    repeat (5) @(posedge clk);
    #1.3;
    rst_n      = 1'b0;
    host_rst_n = 1'b0;
    fork
      begin
        #(real'(RESET_CYCLES) * CLK_PERIOD_NS);
        rst_n      = 1'b1;
        host_rst_n = 1'b1;
      end
      begin
        #(real'(KNOWN_CYCLES) * CLK_PERIOD_NS);
        known_watch = 1'b1;
        expect_low("13 cycles after rst_n first fell");
      end
    join

    repeat (20) @(posedge clk);
    expect_low("before capture on");
    capture_on();
    wait_rises(RUN_RISES);
    stop_capture();
    end_case(RUN_RISES, RUN_RISES - 1, RUN_RISES - 1);
  endtask

  // ----------------------------------------------------------------------------
  // Test-mode exit from arbitrary divider registers
  // ----------------------------------------------------------------------------

  // The last scan pattern can leave any value in these registers
  task automatic deposit(input logic [31:0] pattern);
`ifndef ADC_CLOCK_NO_DEPOSIT
    dut.adc_phase    = pattern[4:0];
    dut.adc_level    = pattern[5];
    dut.adc_running  = pattern[6];
    dut.adc_stopping = pattern[7];
    dut.adc_first    = pattern[8];
    dut.adc_history  = pattern[20:9];
    dut.adc_clk_q    = pattern[21];
    capture_run      = pattern[22];
`else
    fault("deposits left out of the build");
`endif
  endtask

  // The resets are released either 2 clk cycles after test_mode falls or
  // after the minimum lengths of both resets
  task automatic test_exit_case(input int index, input logic [31:0] pattern);
    int release_cycles;

    release_cycles = index % 2 == 0 ? TEST_RELEASE_CYCLES : 2;
    start_case($sformatf("test-mode exit pattern %0d %08h release %0d", index, pattern, release_cycles));
    expect_low("before test mode");

    @(posedge clk);
    #1.0;
    quiet_watch = 1'b1;
    test_mode   = 1'b1;
    repeat (2) @(posedge clk);
    #1.0;
    deposit(pattern);
    repeat (index % 4) @(posedge clk);

    @(posedge clk);
    #(offset_ns(index));
    rst_n      = 1'b0;
    host_rst_n = 1'b0;
    #(real'(TEST_RESET_CYCLES) * CLK_PERIOD_NS);
    test_mode = 1'b0;
    #(real'(release_cycles) * CLK_PERIOD_NS);
    rst_n      = 1'b1;
    host_rst_n = 1'b1;

    wait (rst_core_n === 1'b1);
    repeat (20) @(posedge clk);
    expect_low("after the test-mode exit");
    capture_on();
    quiet_watch = 1'b0;
    wait_rises(RUN_RISES);
    stop_capture();
    end_case(RUN_RISES, RUN_RISES, RUN_RISES - 1);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin : p_watchdog
    #(WATCHDOG_NS);
    $display("ADC_CLOCK FAIL watchdog at %0.3f ns, %s", $realtime, case_label);
    $finish;
  end

  initial begin : p_sequence
    bit          skip_deposit;
    int          seed;
    int          planned_cases;
    int          planned_highs;
    int          planned_lows;
    int          planned_periods;
    logic [31:0] patterns [TEST_PATTERNS];

    skip_deposit = $test$plusargs("no_deposit");

    // Power-up
    power_up_case();

    // Reset in each divider phase at each offset
    for (int phase = 0; phase < 24; phase++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        reset_case($sformatf("reset phase %0d offset %0.3f", phase, offset_ns(offset)),
                   real'(phase) * CLK_PERIOD_NS + offset_ns(offset), RESET_CYCLES);
      end
    end

    // Longer resets
    for (int index = 0; index < LONG_CASES; index++) begin
      reset_case($sformatf("reset phase %0d offset 2.000 for %0d cycles", long_phase(index), LONG_RESET_CYCLES),
                 real'(long_phase(index)) * CLK_PERIOD_NS + 2.0, LONG_RESET_CYCLES);
    end

    // rst_n 20 ns after a rise
    reset_case("reset 20.000 ns after a rise", 20.0, RESET_CYCLES);

    // Capture off in high and low phases
    for (int index = 0; index < OFF_CASES; index++) begin
      capture_off_case(off_phase(index), offset_ns(index));
    end

    // Test-mode exit
    seed = PATTERN_SEED;
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hAAAA_AAAA;
    patterns[3] = 32'h5555_5555;
    patterns[4] = $urandom(seed);
    for (int index = 5; index < TEST_PATTERNS; index++) begin
      patterns[index] = $urandom;
    end

    if (skip_deposit) begin
      $display("ADC_CLOCK test-mode exit left out by +no_deposit");
    end else begin
      foreach (patterns[index]) begin
        test_exit_case(index, patterns[index]);
      end
    end

    // Summary
    planned_cases   = 1 + RESET_CASES + OFF_CASES + (skip_deposit ? 0 : TEST_PATTERNS);
    planned_highs   = RUN_RISES + RESET_CASES * 2 * RUN_RISES + (planned_cases - 1 - RESET_CASES) * RUN_RISES;
    planned_lows    = planned_highs - 1;
    planned_periods = (RUN_RISES - 1) * (1 + 2 * RESET_CASES + (planned_cases - 1 - RESET_CASES));

    case_label = "summary";
    $display("ADC_CLOCK summary: %0d of %0d cases, %0d of %0d high phases, %0d of %0d low phases, %0d of %0d periods",
             cases, planned_cases, highs, planned_highs, lows, planned_lows, periods, planned_periods);
    $display("ADC_CLOCK summary: shortest high %0.3f ns, longest high %0.3f ns, shortest low %0.3f ns, %0d faults",
             shortest_high, longest_high, shortest_low, faults);
    if (cases != planned_cases || highs != planned_highs || lows != planned_lows || periods != planned_periods) begin
      fault("counts differ from the planned cases");
    end
    if (cases == 0 || highs == 0) begin
      fault("nothing measured");
    end
    if (faults == 0) begin
      $display("ADC_CLOCK PASS");
    end else begin
      $display("ADC_CLOCK FAIL %0d faults", faults);
    end
    $finish;
  end

endmodule
