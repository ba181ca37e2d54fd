// ----------------------------------------------------------------------------
// pilot_scanner_tb.sv  Self-checking chip bench driven by case scripts
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module pilot_scanner_tb;

  import pilot_scanner_tb_pkg::*;

  localparam real    HOST_PERIOD_NS = 20.0;
  localparam real    DRIVE_NS       = 4.0;
  localparam longint WATCHDOG       = 6_000_000;
  localparam longint REPLY_TIMEOUT  = 500_000;
  localparam int     FAST_REPLY     = 200;
  localparam int     PASS_SAMPLES   = 1214;
  localparam int     PASS_BUDGET    = 1300;

  // ----------------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------------

  logic       clk           = 1'b0;
  logic       rst_n         = 1'b1;
  logic       host_clk      = 1'b0;
  logic       host_rst_n    = 1'b1;
  logic [7:0] host_rx_data  = 8'h00;
  logic       host_rx_valid = 1'b0;
  wire        host_rx_ready;
  wire  [7:0] host_tx_data;
  wire        host_tx_valid;
  logic       gps_strobe    = 1'b0;
  logic       test_mode     = 1'b0;
  logic       scan_en       = 1'b0;
  logic [3:0] scan_in       = 4'h0;
  wire  [3:0] scan_out;
  wire        adc_vin_i_p;
  wire        adc_vin_i_n;
  wire        adc_vin_q_p;
  wire        adc_vin_q_n;
  wire        adc_vref_p;
  wire        adc_vref_n;
  wire  [1:0] adc_avdd;
  wire  [1:0] adc_avss;

  pilot_scanner dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .gps_strobe    (gps_strobe),
    .adc_vin_i_p   (adc_vin_i_p),
    .adc_vin_i_n   (adc_vin_i_n),
    .adc_vin_q_p   (adc_vin_q_p),
    .adc_vin_q_n   (adc_vin_q_n),
    .adc_vref_p    (adc_vref_p),
    .adc_vref_n    (adc_vref_n),
    .adc_avdd      (adc_avdd),
    .adc_avss      (adc_avss),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  int  seed = 1;
  real host_offset_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    host_offset_ns = 3.1415926 + 1.7320508 * real'(seed % 7) + 0.1414214 * real'(seed % 3);
  end

  always begin
    #(clk_period_ns / 2.0);
    cycle = cycle + 1;
    clk = 1'b1;
    #(clk_period_ns / 2.0);
    clk = 1'b0;
  end

  initial begin
    #(host_offset_ns);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD_NS / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD_NS / 2.0);
    end
  end

  // In test mode the chip takes its host side from clk, so the bench drives
  // and samples the link on clk while host_clk keeps running at the pin.
  bit  link_on_clk    = 1'b0;
  real link_period_ns = HOST_PERIOD_NS;
  wire link_clk       = link_on_clk ? clk : host_clk;

  // ----------------------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(input string text);
    $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $realtime);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  initial begin
    wait (cycle >= WATCHDOG);
    $display("ERROR: watchdog at cycle %0d", cycle);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Host link: values just before each link clock edge
  // ----------------------------------------------------------------------------

  logic       ready_before;
  logic       rx_valid_before;
  logic       tx_valid_before;
  logic [7:0] tx_data_before;

  always @(negedge link_clk) begin
    #(link_period_ns / 2.0 - 1.0);
    ready_before    = host_rx_ready;
    rx_valid_before = host_rx_valid;
    tx_valid_before = host_tx_valid;
    tx_data_before  = host_tx_data;
  end

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  bit      started         = 1'b0;
  realtime asserted_time   = 0;
  bit     core_in_reset   = 1'b0;
  bit     host_in_reset   = 1'b0;
  longint last_reset      = -1;

  function automatic bit in_reset();
    return core_in_reset || host_in_reset;
  endfunction

  task automatic assert_resets(input bit core, input bit host);
    last_reset = cycle;
    asserted_time = $realtime;
    adc_checks_paused = adc_checks_paused | core;
    if (core) begin
      rst_n = 1'b0;
      core_in_reset = 1'b1;
    end
    if (host) begin
      host_rst_n = 1'b0;
      host_in_reset = 1'b1;
    end
    #0.5;
    if (started && host_tx_valid) fail("host_tx_valid is still high after a reset was asserted");
    if (host_rx_ready) fail("host_rx_ready is high after a reset was asserted");
  endtask

  // host_rx_valid at the first two link clock edges after a reset pin rises
  realtime released_time   = 0;
  int      released_edges  = 2;
  logic    released_valid  [2];
  realtime released_edge   [2];
  realtime released_ready  = 0;

  function automatic void mark_release();
    released_time  = $realtime;
    released_edges = 0;
    released_ready = 0;
  endfunction

  always @(posedge link_clk) begin
    if (released_edges < 2 && $realtime > released_time) begin
      released_valid[released_edges] = rx_valid_before;
      released_edge[released_edges]  = $realtime;
      released_edges++;
    end
    if (released_edges > 0 && released_ready == 0 && !in_reset() && ready_before) released_ready = $realtime;
  end

  task automatic release_core();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    started = 1'b1;
    mark_release();
    fork
      begin
        repeat (30) @(posedge clk);
        adc_checks_paused = 1'b0;
      end
    join_none
  endtask

  task automatic release_host();
    host_rst_n = 1'b1;
    host_in_reset = 1'b0;
    started = 1'b1;
    mark_release();
  endtask

  task automatic pulse_reset(input bit core, input int core_cycles, input bit host, input int host_cycles);
    #($urandom_range(1000, 3000) / 1000.0);
    assert_resets(core, host);
    if (core && host) begin
      fork
        begin
          #(real'(core_cycles) * clk_period_ns - 0.5);
          release_core();
        end
        begin
          #(real'(host_cycles) * HOST_PERIOD_NS - 0.5);
          release_host();
        end
      join
    end else if (core) begin
      #(real'(core_cycles) * clk_period_ns - 0.5);
      release_core();
    end else begin
      #(real'(host_cycles) * HOST_PERIOD_NS - 0.5);
      release_host();
    end
  endtask

  // No port may accept a transfer while its logic is in reset
  always @(posedge link_clk) begin
    if (in_reset() && started && $realtime - asserted_time > 2.0) begin
      if (ready_before) fail("host_rx_ready high during a reset");
      if (tx_valid_before) fail("host_tx_valid high during a reset");
    end
  end

  // ----------------------------------------------------------------------------
  // Receiver of chip packets
  // ----------------------------------------------------------------------------

  byte unsigned received      [$];
  int           received_length [$];
  longint       received_first  [$];
  longint       received_done   [$];
  byte unsigned partial       [$];
  longint       partial_first;
  bit           receiving     = 1'b0;
  int           packets_seen  = 0;
  int           packets_begun = 0;

  always @(posedge link_clk) begin
    if (!started || in_reset()) begin
      if (receiving) $display("NOTE: a chip packet of %0d bytes was cut by a reset at %0t", partial.size(), $realtime);
      receiving = 1'b0;
      partial.delete();
    end else if (tx_valid_before) begin
      if (!receiving) begin
        receiving     = 1'b1;
        partial_first = cycle;
        packets_begun++;
      end
      partial.push_back(tx_data_before);
    end else if (receiving) begin
      int total;
      receiving = 1'b0;
      total = 0;
      foreach (partial[index]) total += partial[index];
      if (total % 256 != 0) fail($sformatf("chip packet of %0d bytes, type %02x, has a bad check byte", partial.size(), partial[0]));
      foreach (partial[index]) received.push_back(partial[index]);
      received_length.push_back(partial.size());
      received_first.push_back(partial_first);
      received_done.push_back(cycle);
      packets_seen++;
      partial.delete();
    end
  end

  // ----------------------------------------------------------------------------
  // Sender of host packets
  // ----------------------------------------------------------------------------

  longint  last_taken  = 0;
  realtime taken_time  = 0;
  int      bytes_taken = 0;

  // Drive the bytes; with already_valid the first byte is on the pins already
  task automatic send_packet(input byte unsigned data[$], input bit already_valid = 1'b0);
    int index;
    bytes_taken = 0;
    if (!already_valid) begin
      @(posedge link_clk);
      #(DRIVE_NS);
      host_rx_valid = 1'b1;
      host_rx_data  = data[0];
    end
    index = 0;
    bytes_taken = 0;
    while (index < data.size()) begin
      @(posedge link_clk);
      if (ready_before) begin
        index++;
        bytes_taken = index;
        last_taken  = cycle;
        taken_time  = $realtime;
        #(DRIVE_NS);
        if (index < data.size()) host_rx_data = data[index];
      end
    end
    host_rx_valid = 1'b0;
    host_rx_data  = 8'h00;
  endtask

  // Cycles in which the host holds a byte while host_rx_ready is low
  longint held_cycles = 0;
  longint held_mark   = 0;

  always @(posedge link_clk) begin
    if (started && !in_reset() && rx_valid_before && !ready_before) held_cycles++;
  end

  // ----------------------------------------------------------------------------
  // Script parsing
  // ----------------------------------------------------------------------------

  string words[$];

  function automatic void split(input string line);
    string word;
    words.delete();
    word = "";
    for (int index = 0; index < line.len(); index++) begin
      byte character;
      character = line.getc(index);
      if (character == " " || character == "\n" || character == "\r" || character == "\t") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic longint number(input string word);
    longint value;
    bit     negative;
    int     start;
    value    = 0;
    negative = (word.getc(0) == "-");
    start    = negative ? 1 : 0;
    for (int index = start; index < word.len(); index++) value = value * 10 + longint'(word.getc(index) - "0");
    return negative ? -value : value;
  endfunction

  function automatic int hex_of(input string word);
    int value;
    value = 0;
    for (int index = 0; index < word.len(); index++) begin
      byte character;
      character = word.getc(index);
      value = value * 16;
      if (character >= "0" && character <= "9") value += character - "0";
      else if (character >= "a" && character <= "f") value += character - "a" + 10;
      else if (character >= "A" && character <= "F") value += character - "A" + 10;
    end
    return value;
  endfunction

  function automatic void bytes_from(input int first, output byte unsigned data[$]);
    data.delete();
    for (int index = first; index < words.size(); index++) data.push_back(8'(hex_of(words[index])));
  endfunction

  // ----------------------------------------------------------------------------
  // Expectations
  // ----------------------------------------------------------------------------

  longint search_sent   = 0;
  longint report_first  = 0;
  int     status_pass   = -1;
  int     checked       = 0;

  task automatic wait_packet(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (received_length.size() == 0 && cycle < deadline) @(posedge clk);
  endtask

  task automatic pop_packet(output byte unsigned data[$], output longint first, output longint done);
    int length;
    length = received_length.pop_front();
    first  = received_first.pop_front();
    done   = received_done.pop_front();
    data.delete();
    repeat (length) data.push_back(received.pop_front());
  endtask

  function automatic string show(input byte unsigned data[$]);
    string text;
    text = "";
    foreach (data[index]) text = {text, $sformatf("%02x ", data[index])};
    return text;
  endfunction

  // Compare with words[1..]: hh exact, xx any, hh/mm masked, pc pass_cycles
  function automatic void compare(input byte unsigned data[$], input string what);
    int expected_length;
    bit same;
    expected_length = words.size() - 1;
    same = (data.size() == expected_length);
    for (int index = 0; same && index < expected_length; index++) begin
      string word;
      word = words[index + 1];
      if (word == "xx" || word == "pc") continue;
      if (word.len() == 5) begin
        int value;
        int mask;
        value = hex_of(word.substr(0, 1));
        mask  = hex_of(word.substr(3, 4));
        if ((data[index] & mask) != value) same = 1'b0;
      end else if (data[index] != hex_of(word)) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      string text;
      text = "";
      for (int index = 1; index < words.size(); index++) text = {text, words[index], " "};
      fail($sformatf("%s mismatch\n  expected %s\n  received %s", what, text, show(data)));
    end
    if (same && expected_length >= 7 && words[6] == "pc") begin
      status_pass = (int'(data[5]) << 8) | int'(data[6]);
      if (status_pass < PASS_SAMPLES || status_pass > PASS_BUDGET)
        fail($sformatf("pass_cycles %0d outside %0d..%0d", status_pass, PASS_SAMPLES, PASS_BUDGET));
    end
  endfunction

  // A reply that may come anywhere among the replies expected after it
  string  among_words[$];
  bit     among_pending = 1'b0;
  bit     among_seen    = 1'b0;
  longint among_first   = 0;
  int     among_after   = 0;

  function automatic void take_among(input byte unsigned data[$], input longint first);
    string saved[$];
    saved = words;
    words = among_words;
    compare(data, "reply among others");
    words = saved;
    checked++;
    among_pending = 1'b0;
    among_seen    = 1'b1;
    among_first   = first;
    among_after   = 0;
  endfunction

  function automatic bit is_among(input byte unsigned data[$]);
    return among_pending && data.size() > 0 && data[0] == 8'(hex_of(among_words[1])) && words[1] != among_words[1];
  endfunction

  task automatic expect_packet(input bit fast);
    byte unsigned data[$];
    longint       first;
    longint       done;
    wait_packet(REPLY_TIMEOUT);
    if (received_length.size() == 0) begin
      fail($sformatf("no reply within %0d cycles; expected type %s", REPLY_TIMEOUT, words[1]));
      return;
    end
    pop_packet(data, first, done);
    if (is_among(data)) begin
      take_among(data, first);
      wait_packet(REPLY_TIMEOUT);
      if (received_length.size() == 0) begin
        fail($sformatf("no reply within %0d cycles; expected type %s", REPLY_TIMEOUT, words[1]));
        return;
      end
      pop_packet(data, first, done);
    end else if (among_seen) begin
      among_after++;
    end
    compare(data, $sformatf("reply %0d", checked));
    checked++;
    if (data[0] == 8'h81) report_first = first;
    if (fast && first - last_taken > FAST_REPLY)
      fail($sformatf("reply came %0d cycles after the request, over %0d", first - last_taken, FAST_REPLY));
  endtask

  // The reply among others began by a deadline, and others followed it
  task automatic check_among(input longint deadline);
    byte unsigned data[$];
    longint       first;
    longint       done;
    if (!among_pending && !among_seen) fail("no reply was expected among others");
    if (among_pending) begin
      wait_packet(REPLY_TIMEOUT);
      if (received_length.size() == 0) begin
        fail($sformatf("no reply of type %s within %0d cycles", among_words[1], REPLY_TIMEOUT));
      end else begin
        pop_packet(data, first, done);
        if (data.size() > 0 && data[0] == 8'(hex_of(among_words[1]))) take_among(data, first);
        else fail($sformatf("unexpected packet instead of type %s: %s", among_words[1], show(data)));
      end
    end
    if (among_seen) begin
      $display("NOTE: reply of type %s began at cycle %0d, deadline %0d, %0d replies after it", among_words[1], among_first, deadline, among_after);
      if (among_first > deadline)
        fail($sformatf("reply of type %s began at cycle %0d, after its deadline %0d", among_words[1], among_first, deadline));
      if (among_after == 0)
        fail($sformatf("reply of type %s followed every other reply", among_words[1]));
    end
    among_pending = 1'b0;
    among_seen    = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Commands
  // ----------------------------------------------------------------------------

  task automatic do_strobe();
    #1.0;
    gps_strobe = 1'b1;
    old_zero   = zero_cycle;
    zero_cycle = cycle + 3;
    fork
      begin
        repeat (10) @(posedge clk);
        #1.0;
        gps_strobe = 1'b0;
      end
    join_none
  endtask

  task automatic set_signal();
    signal_seed  = int'(number(words[1]));
    signal_noise = int'(number(words[2]));
    pilot_count  = int'(number(words[3]));
    for (int index = 0; index < pilot_count; index++) begin
      pilot_delay[index]  = int'(number(words[4 + 3 * index]));
      pilot_gain_i[index] = int'(number(words[5 + 3 * index]));
      pilot_gain_q[index] = int'(number(words[6 + 3 * index]));
    end
  endtask

  task automatic reset_by_name(input string kind, input int length);
    if (kind == "rst") pulse_reset(1'b1, length, 1'b0, 0);
    else pulse_reset(1'b0, 0, 1'b1, length);
  endtask

  task automatic check_adc_start(input longint expected);
    int     starts_seen;
    longint deadline;
    starts_seen = adc_starts;
    deadline = cycle + 4000;
    while (adc_starts == starts_seen && cycle < deadline) @(posedge clk);
    #1.0;
    if (adc_starts == starts_seen) fail("adc_clk did not start after capture was enabled");
    else if (adc_start_cycle != expected)
      fail($sformatf("adc_clk started at counter %0d, expected %0d", phase_count(adc_start_cycle), phase_count(expected)));
  endtask

  // A packet interrupted by a reset after some bytes; the host goes on with it
  task automatic send_cut(input int after, input string kind, input int length, input byte unsigned data[$]);
    bytes_taken = 0;
    fork
      send_packet(data);
      begin
        wait (bytes_taken >= after && host_rx_valid);
        reset_by_name(kind, length);
      end
    join
  endtask

  task automatic tx_cut(input int after, input string kind, input int length);
    longint deadline;
    deadline = cycle + REPLY_TIMEOUT;
    while (!(receiving && partial.size() >= after) && cycle < deadline) @(posedge host_clk);
    if (!receiving) begin
      fail("no chip packet to cut");
      return;
    end
    reset_by_name(kind, length);
  endtask

  // Go on once the chip has sent some bytes of a packet longer than that
  task automatic hold_reply(input int after);
    longint deadline;
    deadline = cycle + REPLY_TIMEOUT;
    while (!(receiving && partial.size() >= after) && cycle < deadline) @(posedge link_clk);
    if (!(receiving && partial.size() >= after)) fail($sformatf("no chip packet reached %0d bytes to hold on", after));
  endtask

  // A packet offered as one reset ends. The first byte goes on the pins
  // before the reset (held), together with the pin's release (rising), or
  // one host_clk cycle after it (low), always DRIVE_NS after an edge.
  task automatic first_after(input string kind, input int length, input string valid, input byte unsigned data[$]);
    realtime rose;
    if (valid != "held" && valid != "rising" && valid != "low") begin
      fail($sformatf("unknown first-cycle case %s", valid));
      return;
    end
    @(posedge host_clk);
    #(DRIVE_NS);
    if (valid == "held") begin
      host_rx_valid = 1'b1;
      host_rx_data  = data[0];
      rose = $realtime;
    end
    if (kind == "rst") begin
      assert_resets(1'b1, 1'b0);
      #(real'(length) * clk_period_ns);
    end else begin
      assert_resets(1'b0, 1'b1);
      #(real'(length) * HOST_PERIOD_NS);
    end
    @(posedge host_clk);
    #(DRIVE_NS);
    if (valid == "rising") begin
      host_rx_valid = 1'b1;
      host_rx_data  = data[0];
      rose = $realtime;
    end
    if (kind == "rst") release_core();
    else release_host();
    if (valid == "low") begin
      @(posedge host_clk);
      #(DRIVE_NS);
      host_rx_valid = 1'b1;
      host_rx_data  = data[0];
      rose = $realtime;
    end
    send_packet(data, 1'b1);
    $display("NOTE: %s %s: pin rose at %0.3f ns, host_rx_valid %0b at the edge at %0.3f ns and %0b at %0.3f ns, rose at %0.3f ns, host_rx_ready high at %0.3f ns, last byte taken at %0.3f ns (cycle %0d)",
             kind, valid, released_time, released_valid[0], released_edge[0], released_valid[1], released_edge[1],
             rose, released_ready, taken_time, last_taken);
  endtask

  // host_rx_valid as sampled at the first two edges after the last release
  task automatic check_released(input string first_value, input string second_value);
    if (released_edges < 2) begin
      fail($sformatf("only %0d link clock edges seen since the last reset release", released_edges));
      return;
    end
    if (released_valid[0] !== 1'(hex_of(first_value)) || released_valid[1] !== 1'(hex_of(second_value)))
      fail($sformatf("host_rx_valid %0b and %0b at the first two edges after the reset pin rose at %0.3f ns, expected %s and %s",
                     released_valid[0], released_valid[1], released_time, first_value, second_value));
  endtask

  // A reply may be complete before the reset; a later one is a fault. With
  // bytes given, the reply must be exactly those, and come at most once.
  task automatic maybe_reply();
    int count;
    count = 0;
    repeat (400) @(posedge clk);
    while (received_length.size() > 0) begin
      byte unsigned data[$];
      longint       first;
      longint       done;
      pop_packet(data, first, done);
      count++;
      if (done > last_reset + 1)
        fail($sformatf("a reply completed %0d cycles after the reset: %s", done - last_reset, show(data)));
      else if (words.size() > 1 && count > 1)
        fail($sformatf("more than one reply before the reset: %s", show(data)));
      else if (words.size() > 1)
        compare(data, "reply before the reset");
      else if (data.size() != 8 || data[0] != 8'h83)
        fail($sformatf("unexpected packet before the reset: %s", show(data)));
    end
  endtask

  task automatic quiet(input longint cycles);
    int begun;
    begun = packets_begun;
    repeat (cycles) @(posedge clk);
    if (packets_begun != begun || received_length.size() != 0) begin
      byte unsigned data[$];
      longint       first;
      longint       done;
      if (received_length.size() != 0) begin
        pop_packet(data, first, done);
        fail($sformatf("unexpected packet: %s", show(data)));
      end else begin
        fail("unexpected packet started");
      end
    end
  endtask

  task automatic check_pass_cycles(input int passes);
    longint elapsed;
    elapsed = report_first - search_sent;
    if (status_pass < 0) begin
      fail("no pass_cycles seen in STATUS");
      return;
    end
    $display("FIGURE pass_cycles %0d", status_pass);
    $display("FIGURE search_passes %0d", passes);
    $display("FIGURE search_cycles %0d", elapsed);
    $display("FIGURE search_start_ns %0.1f", real'(search_sent + 600) * clk_period_ns);
    $display("FIGURE search_end_ns %0.1f", real'(search_sent + longint'(passes - 1) * PASS_SAMPLES) * clk_period_ns);
    if (elapsed < longint'(passes - 1) * PASS_SAMPLES)
      fail($sformatf("%0d passes took only %0d cycles", passes, elapsed));
    if (elapsed > longint'(passes - 1) * status_pass + 3000)
      fail($sformatf("%0d passes took %0d cycles, more than pass_cycles %0d allows", passes, elapsed, status_pass));
  endtask

  // ----------------------------------------------------------------------------
  // Test mode
  // ----------------------------------------------------------------------------

  function automatic void add_check(ref byte unsigned data[$]);
    byte unsigned total;
    total = 8'h00;
    foreach (data[index]) total += data[index];
    data.push_back(8'(9'h100 - 9'(total)));
  endfunction

  task automatic send_body(input byte unsigned body[$]);
    add_check(body);
    send_packet(body);
  endtask

  task automatic expect_status(input byte unsigned flags, input byte unsigned agc, input string when);
    byte unsigned expected[$];
    byte unsigned data[$];
    longint       first;
    longint       done;
    expected = '{8'h83, 8'h00, 8'h00, flags, agc, 8'h00, 8'h00};
    add_check(expected);
    wait_packet(REPLY_TIMEOUT);
    if (received_length.size() == 0) begin
      fail($sformatf("no STATUS reply %s", when));
      return;
    end
    pop_packet(data, first, done);
    checked++;
    if (show(data) != show(expected))
      fail($sformatf("STATUS %s mismatch\n  expected %s\n  received %s", when, show(expected), show(data)));
    if (first - last_taken > FAST_REPLY)
      fail($sformatf("STATUS %s came %0d cycles after the request, over %0d", when, first - last_taken, FAST_REPLY));
  endtask

  // Both resets are held while test_mode changes, and are at least their
  // minimum length in either mode.
  task automatic change_test_mode(input bit value);
    @(posedge clk);
    #(DRIVE_NS);
    assert_resets(1'b1, 1'b1);
    repeat (2) @(posedge clk);
    test_mode      = value;
    link_on_clk    = value;
    link_period_ns = value ? clk_period_ns : HOST_PERIOD_NS;
    repeat (12) @(posedge clk);
    #(DRIVE_NS);
    release_core();
    release_host();
    repeat (20) @(posedge clk);
  endtask

  // With its clock held low the converter keeps its last sample, and in test
  // mode the capture boundary registers load it on every clk edge. One pilot
  // of gain 300 and no noise makes every sample +300 or -300 on I and Q, so a
  // pair sums to +-600: at shift 6 every part is over range and the AGC rises
  // to 7, where +-600 / 2^7 lies inside -7..+7 and the shift stays.
  task automatic run_test_mode();
    int     starts_seen;
    longint deadline;
    longint configured;

    // Converter sample taken in functional mode
    pulse_reset(1'b1, 8, 1'b1, 4);
    repeat (100) @(posedge clk);
    signal_seed     = 1;
    signal_noise    = 0;
    pilot_count     = 1;
    pilot_delay[0]  = 0;
    pilot_gain_i[0] = 300;
    pilot_gain_q[0] = 0;
    starts_seen = adc_starts;
    send_body('{8'h01, 8'h00, 8'h01});
    deadline = cycle + 4000;
    while (adc_starts == starts_seen && cycle < deadline) @(posedge clk);
    if (adc_starts == starts_seen) fail("adc_clk did not start after capture was enabled");
    repeat (100) @(posedge clk);

    // One snapshot in test mode, automatic AGC from shift 6, length 1,536
    change_test_mode(1'b1);
    send_body('{8'h01, 8'h00, 8'h1b});
    configured = last_taken;
    send_body('{8'h03});
    expect_status(8'h02, 8'h06, "after CONFIG in test mode");
    while (cycle < configured + 76000) @(posedge clk);
    send_body('{8'h03});
    expect_status(8'h06, 8'h07, "after one snapshot in test mode");

    // Functional mode again after both resets
    change_test_mode(1'b0);
    send_body('{8'h03});
    expect_status(8'h00, 8'h00, "after leaving test mode");
    quiet(3000);
  endtask

  // ----------------------------------------------------------------------------
  // Script
  // ----------------------------------------------------------------------------

  initial begin
    string        test;
    string        path;
    string        line;
    int           file;
    byte unsigned data[$];

    if (!$value$plusargs("test=%s", test)) test = "workload";
    $readmemh("tests/cases/pn_codes.hex", pn_chip);
    path = {"tests/cases/", test, ".txt"};

    // The test-mode run has no case script, since the reference model has no
    // test mode.
    file = 0;
    if (test != "test_mode") begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("ERROR: cannot open %s", path);
        $display("BENCH FAIL");
        $finish;
      end
    end
    $display("run %s, clk %0.4f ns, host_clk offset %0.4f ns", test, clk_period_ns, host_offset_ns);

    // Clocks run with the resets high first, so that from a random start the
    // reset synchronizers release and the first reset reaches every register.
    repeat (20) @(posedge clk);

    if (test == "test_mode") run_test_mode();

    while (file != 0 && !$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      split(line);
      if (words.size() == 0 || words[0].getc(0) == "#") continue;

      case (words[0])
        "at": begin
          longint target;
          target = number(words[1]);
          if (cycle > target) fail($sformatf("script late: at %0d reached at %0d", target, cycle));
          while (cycle < target) @(posedge clk);
        end
        "wait":        repeat (number(words[1])) @(posedge clk);
        "figure":      $display("FIGURE %s %0.1f", words[1], $realtime);
        "signal":      set_signal();
        "strobe":      do_strobe();
        "rst":         pulse_reset(1'b1, int'(number(words[1])), 1'b0, 0);
        "hrst":        pulse_reset(1'b0, 0, 1'b1, int'(number(words[1])));
        "both":        pulse_reset(1'b1, int'(number(words[1])), 1'b1, int'(number(words[2])));
        "send": begin
          bytes_from(1, data);
          send_packet(data);
        end
        "send_reset": begin
          bytes_from(4, data);
          send_packet(data);
          if (taken_time + real'(number(words[1])) > $realtime) #(taken_time + real'(number(words[1])) - $realtime);
          reset_by_name(words[2], int'(number(words[3])));
        end
        "send_cut": begin
          bytes_from(4, data);
          send_cut(int'(number(words[1])), words[2], int'(number(words[3])), data);
        end
        "tx_cut":      tx_cut(int'(number(words[1])), words[2], int'(number(words[3])));
        "first": begin
          bytes_from(4, data);
          first_after(words[1], int'(number(words[2])), words[3], data);
        end
        "released_valid": check_released(words[1], words[2]);
        "hold":        hold_reply(int'(number(words[1])));
        "expect_among": begin
          among_words   = words;
          among_pending = 1'b1;
          among_seen    = 1'b0;
        end
        "among_by":    check_among(number(words[1]));
        "pressure_mark": held_mark = held_cycles;
        "pressure": begin
          $display("NOTE: host_rx_ready held a byte back for %0d cycles", held_cycles - held_mark);
          if (held_cycles - held_mark < number(words[1]))
            fail($sformatf("host_rx_ready held a byte back for %0d cycles, expected at least %0d", held_cycles - held_mark, number(words[1])));
        end
        "expect":      expect_packet(1'b0);
        "expect_fast": expect_packet(1'b1);
        "maybe":       maybe_reply();
        "quiet":       quiet(number(words[1]));
        "adc_start":   check_adc_start(number(words[1]));
        "mark_search": search_sent = last_taken;
        "pass_cycles": check_pass_cycles(int'(number(words[1])));
        "end": begin
          quiet(3000);
          break;
        end
        default:       fail($sformatf("unknown command %s", words[0]));
      endcase
    end
    if (file != 0) $fclose(file);

    $display("FIGURE cycles %0d", cycle);
    $display("checked %0d replies, %0d converter clock faults", checked, adc_errors);
    if (errors == 0 && adc_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, %0d converter clock faults", errors, adc_errors);
    $finish;
  end

endmodule
