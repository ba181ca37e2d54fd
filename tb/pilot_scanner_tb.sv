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
  bit core_in_reset = 1'b0;
  bit host_in_reset = 1'b0;

  function automatic void fail(input string text);
    $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $realtime);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  longint watchdog_cycles = WATCHDOG;

  initial begin
    wait (cycle >= watchdog_cycles);
    $display("ERROR: watchdog at cycle %0d", cycle);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Strobe seen: each STATUS reply against the strobes driven
  // ----------------------------------------------------------------------------

  // The flag is set at the clk edge that takes a strobe and cleared at the
  // edge that takes a STATUS reply into the builder (the take), the strobe
  // winning when both fall on one edge. A take lies after its request's last
  // byte and before its reply's first, so the checker keeps the set of edges
  // at which the last take can have been, and narrows it with every reply.
  bit     flag_known     = 1'b0;
  longint take_edges     [$];
  longint strobe_edges   [$];
  longint status_waiting [$];
  int     flag_replies   = 0;
  int     flag_ones      = 0;

  function automatic bit strobe_between(input longint first, input longint last);
    foreach (strobe_edges[index])
      if (strobe_edges[index] >= first && strobe_edges[index] < last) return 1'b1;
    return 1'b0;
  endfunction

  // Edges lo..hi at which the next take can be, given the value that its
  // reply carried (2 for a reply never seen)
  function automatic void take_step(input longint lo, input longint hi, input int value, ref longint next[$]);
    int latest;
    latest = -1;
    next.delete();
    for (longint edge_at = lo; edge_at <= hi; edge_at++) begin
      while (latest + 1 < take_edges.size() && take_edges[latest + 1] < edge_at) latest++;
      if (latest < 0) continue;
      if (value == 2) next.push_back(edge_at);
      else if (value == 1 && strobe_between(take_edges[0], edge_at)) next.push_back(edge_at);
      else if (value == 0 && !strobe_between(take_edges[latest], edge_at)) next.push_back(edge_at);
    end
  endfunction

  function automatic string edges_text(input longint edges[$]);
    string text;
    text = "";
    foreach (edges[index]) if (index < 8) text = {text, $sformatf(" %0d", edges[index])};
    if (edges.size() > 8) text = {text, $sformatf(" ... %0d", edges[edges.size() - 1])};
    return text.len() > 0 ? text : " none";
  endfunction

  function automatic void forget_strobes();
    while (strobe_edges.size() > 0 && take_edges.size() > 0 && strobe_edges[0] < take_edges[0]) void'(strobe_edges.pop_front());
  endfunction

  function automatic void strobe_record(input longint edge_at);
    if (core_in_reset) return;
    strobe_edges.push_back(edge_at);
  endfunction

  function automatic void status_request(input longint last_byte);
    status_waiting.push_back(last_byte);
  endfunction

  function automatic void status_seen(input longint first, input bit value);
    longint sent;
    longint next[$];
    flag_replies++;
    flag_ones += int'(value);
    if (status_waiting.size() == 0) begin
      fail("STATUS reply with no STATUS request waiting");
      return;
    end
    sent = status_waiting.pop_front();
    if (!flag_known) return;
    take_step(sent + 1, first, int'(value), next);
    if (next.size() == 0) begin
      fail($sformatf("strobe seen %0b in the STATUS reply begun at cycle %0d (request's last byte at %0d) against the flag's rule: last take at edges%s, strobes taken at%s",
                     value, first, sent, edges_text(take_edges), edges_text(strobe_edges)));
      flag_known = 1'b0;
      return;
    end
    take_edges = next;
    forget_strobes();
  endfunction

  // host_rst_n alone: a request still waiting may have been taken, its reply lost
  function automatic void flag_host_reset(input longint at);
    longint next[$];
    longint merged[$];
    while (status_waiting.size() > 0) begin
      longint sent;
      sent = status_waiting.pop_front();
      if (!flag_known) continue;
      take_step(sent + 1, at + 4, 2, next);
      merged.delete();
      while (take_edges.size() > 0 || next.size() > 0) begin
        if (next.size() == 0 || (take_edges.size() > 0 && take_edges[0] < next[0])) merged.push_back(take_edges.pop_front());
        else if (take_edges.size() > 0 && take_edges[0] == next[0]) begin
          merged.push_back(take_edges.pop_front());
          void'(next.pop_front());
        end else merged.push_back(next.pop_front());
      end
      take_edges = merged;
    end
  endfunction

  // rst_n: the flag reads 0 from the release on; a strobe still high then is
  // taken as a rising edge
  function automatic void flag_core_reset();
    flag_known = 1'b0;
    take_edges.delete();
    strobe_edges.delete();
    status_waiting.delete();
  endfunction

  // The domain leaves reset through its synchronizer, a few edges after the
  // pin, so a strobe counts as held through the release only if it is still
  // high six edges after the pin rises.
  task automatic flag_core_release();
    longint released;
    flag_known = 1'b1;
    take_edges.delete();
    take_edges.push_back(cycle);
    if (!gps_strobe) return;
    released = cycle;
    fork
      begin
        repeat (6) @(posedge clk);
        if (gps_strobe) strobe_edges.push_back(released + 4);
        else fail("gps_strobe fell within six cycles of the release of rst_n, where its outcome is not specified");
      end
    join_none
  endtask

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
      flag_core_reset();
    end
    if (host) begin
      host_rst_n = 1'b0;
      host_in_reset = 1'b1;
      if (!core) flag_host_reset(cycle);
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
    flag_core_release();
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
  int           cut_count     = 0;
  int           cut_size      = 0;

  always @(posedge link_clk) begin
    if (!started || in_reset()) begin
      if (receiving) begin
        $display("NOTE: a chip packet of %0d bytes was cut by a reset at %0t", partial.size(), $realtime);
        cut_count++;
        cut_size = partial.size();
      end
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
      if (partial.size() == 8 && partial[0] == 8'h83) status_seen(partial_first, partial[3][4]);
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

  // Drive the bytes; with already_valid the first byte is on the pins already.
  // A whole STATUS with no reset during it is a request for the flag's checker,
  // unless the chip is to discard it (counted = 0).
  task automatic send_packet(input byte unsigned data[$], input bit already_valid = 1'b0, input bit counted = 1'b1);
    int      index;
    realtime begun;
    begun = $realtime;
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
        if (index == data.size() && counted && asserted_time < begun && data.size() == 2 && data[0] == 8'h03 && data[1] == 8'hfd)
          status_request(cycle);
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

  // Raised 1 ns after a clk edge, first seen at the next edge and taken by
  // the counter two edges later
  function automatic void raise_strobe();
    gps_strobe = 1'b1;
    if (core_in_reset) return;
    old_zero   = zero_cycle;
    zero_cycle = cycle + 3;
    strobe_record(cycle + 3);
  endfunction

  task automatic do_strobe();
    #1.0;
    raise_strobe();
    fork
      begin
        repeat (10) @(posedge clk);
        #1.0;
        gps_strobe = 1'b0;
      end
    join_none
  endtask

  // Strobes every period cycles while the script goes on
  bit train_running = 1'b0;

  task automatic strobe_train(input int period, input int count);
    train_running = 1'b1;
    fork
      begin
        repeat (count) begin
          @(posedge clk);
          #1.0;
          raise_strobe();
          repeat (10) @(posedge clk);
          #1.0;
          gps_strobe = 1'b0;
          repeat (period - 11) @(posedge clk);
        end
        train_running = 1'b0;
      end
    join_none
  endtask

  // A strobe raised during a reset and held through its release
  task automatic held_reset(input string kind, input int core_cycles, input int host_cycles);
    bit core;
    bit host;
    core = kind != "hrst";
    host = kind != "rst";
    @(posedge clk);
    #1.0;
    assert_resets(core, host);
    fork
      if (core) begin
        #(real'(core_cycles) * clk_period_ns - 0.5);
        release_core();
      end
      if (host) begin
        #(real'(host_cycles) * HOST_PERIOD_NS - 0.5);
        release_host();
      end
      begin
        repeat (2) @(posedge clk);
        #1.0;
        raise_strobe();
      end
    join
    repeat (30) @(posedge clk);
    #1.0;
    gps_strobe = 1'b0;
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
    send_packet(data, 1'b1, valid == "low");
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
  // Strobe seen sweeps
  // ----------------------------------------------------------------------------

  // The next reply, compared with pattern; its strobe-seen bit and first cycle
  task automatic status_against(input string pattern[$], input string what, output bit value, output longint first);
    byte unsigned data[$];
    longint       done;
    string        saved[$];
    value = 1'b0;
    first = cycle;
    wait_packet(REPLY_TIMEOUT);
    if (received_length.size() == 0) begin
      fail($sformatf("no STATUS reply %s", what));
      return;
    end
    pop_packet(data, first, done);
    saved = words;
    words = pattern;
    compare(data, what);
    words = saved;
    checked++;
    if (data.size() == 8) value = data[3][4];
  endtask

  function automatic void pattern_from(input int start, ref string pattern[$]);
    pattern.delete();
    pattern.push_back("expect");
    for (int index = start; index < words.size(); index++) pattern.push_back(words[index]);
  endfunction

  // A STATUS with a strobe raised step cycles after the edge that takes its
  // first byte, and a second STATUS once that strobe is taken, for each step
  // from first to last. A strobe taken before the first request's take is
  // carried by that reply (1, then 0); one taken at the take's edge or later
  // by the second (0, then 1). The steps must move from the one outcome to
  // the other once, and span every edge from before the earliest possible
  // take to after the first reply began.
  task automatic take_sweep(input int first, input int last);
    string  pattern[$];
    bit     value;
    bit     early;
    bit     late;
    bit     late_seen;
    int     early_count;
    int     late_count;
    longint anchor;
    longint strobe_at;
    longint request_last;
    longint reply_first;
    longint other_first;
    longint boundary;
    longint reply_latest;
    longint started_at;

    pattern_from(3, pattern);
    started_at = cycle;
    send_packet('{8'h03, 8'hfd});
    status_against(pattern, "before the take sweep", value, reply_first);
    late_seen    = 1'b0;
    early_count  = 0;
    late_count   = 0;
    boundary     = -1;
    reply_latest = 0;

    for (int step = first; step <= last; step++) begin
      bytes_taken = 0;
      fork
        send_packet('{8'h03, 8'hfd});
        begin
          wait (bytes_taken >= 1);
          anchor = last_taken;
          while (cycle < anchor + step) @(posedge clk);
          #1.0;
          if (cycle != anchor + step) fail($sformatf("take sweep step %0d raised its strobe %0d cycles late", step, cycle - anchor - step));
          raise_strobe();
          strobe_at = cycle + 3;
        end
      join
      request_last = last_taken;
      status_against(pattern, $sformatf("of take sweep step %0d", step), early, reply_first);
      if (reply_first - request_last > reply_latest) reply_latest = reply_first - request_last;
      while (cycle < strobe_at + 12) @(posedge clk);
      #1.0;
      gps_strobe = 1'b0;
      send_packet('{8'h03, 8'hfd});
      status_against(pattern, $sformatf("after take sweep step %0d", step), late, other_first);

      if (early == late)
        fail($sformatf("take sweep step %0d: strobe taken at %0d, request's last byte at %0d, reply at %0d: both replies carry %0b",
                       step, strobe_at, request_last, reply_first, early));
      else if (early) begin
        early_count++;
        if (late_seen) fail($sformatf("take sweep step %0d: strobe at %0d carried by the first reply after a later step's went to the second", step, strobe_at));
      end else begin
        late_count++;
        if (!late_seen) boundary = strobe_at - request_last;
        late_seen = 1'b1;
      end

      if (step == first && strobe_at >= request_last + 3)
        fail($sformatf("take sweep starts with a strobe at %0d, not before the earliest take at %0d", strobe_at, request_last + 3));
      if (step == last && strobe_at < reply_first)
        fail($sformatf("take sweep ends with a strobe at %0d, before the reply began at %0d", strobe_at, reply_first));
    end
    $display("NOTE: take sweep of %0d steps in %0d cycles: %0d strobes carried by the request's reply, %0d by the next; first strobe left to the next at %0d cycles after the last byte, replies began at most %0d cycles after it",
             last - first + 1, cycle - started_at, early_count, late_count, boundary, reply_latest);
    if (early_count == 0 || late_count == 0) fail("take sweep never crossed the take");
  endtask

  // host_rst_n alone asserted step cycles after the edge that takes the last
  // byte of a STATUS, with the flag set, for each step from first to last.
  // Before the take the request is lost and the flag kept (the next STATUS
  // carries 1); from the take to the reply's last byte the reply is lost and
  // the flag cleared (the next carries 0); after it the reply carries 1 and
  // the next 0. Outcomes must follow that order, and the steps must cut the
  // reply at each of its bytes and end after it.
  task automatic hrst_sweep(input int first, input int last, input int length);
    string  pattern[$];
    bit     value;
    bit     after_value;
    bit     cuts_seen [9];
    int     outcome;
    int     previous;
    int     counts [3];
    longint anchor;
    longint reset_at;
    longint reply_first;
    longint other_first;
    int     cuts_before;
    int     replies;
    longint started_at;

    pattern_from(4, pattern);
    started_at = cycle;
    send_packet('{8'h03, 8'hfd});
    status_against(pattern, "before the host reset sweep", value, reply_first);
    previous = 0;
    counts   = '{0, 0, 0};
    foreach (cuts_seen[index]) cuts_seen[index] = 1'b0;

    for (int step = first; step <= last; step++) begin
      @(posedge clk);
      #1.0;
      raise_strobe();
      repeat (12) @(posedge clk);
      #1.0;
      gps_strobe = 1'b0;

      send_packet('{8'h03, 8'hfd});
      anchor = last_taken;
      while (cycle < anchor + step) @(posedge clk);
      #1.0;
      if (cycle != anchor + step) fail($sformatf("host reset sweep step %0d asserted %0d cycles late", step, cycle - anchor - step));
      reset_at    = cycle;
      cuts_before = cut_count;
      assert_resets(1'b0, 1'b1);
      #(real'(length) * HOST_PERIOD_NS - 0.5);
      release_host();
      repeat (300) @(posedge clk);

      replies = 0;
      while (received_length.size() > 0) begin
        byte unsigned data[$];
        longint       first_at;
        longint       done;
        string        saved[$];
        pop_packet(data, first_at, done);
        replies++;
        if (done > reset_at + 1) fail($sformatf("host reset sweep step %0d: a reply completed %0d cycles after the reset: %s", step, done - reset_at, show(data)));
        saved = words;
        words = pattern;
        compare(data, $sformatf("reply before the reset of host reset sweep step %0d", step));
        words = saved;
        if (data.size() == 8 && !data[3][4]) fail($sformatf("host reset sweep step %0d: reply before the reset carries strobe seen 0", step));
      end
      if (replies > 1) fail($sformatf("host reset sweep step %0d: %0d replies before the reset", step, replies));

      send_packet('{8'h03, 8'hfd});
      status_against(pattern, $sformatf("after host reset sweep step %0d", step), after_value, other_first);

      if (replies == 1) outcome = 2;
      else if (cut_count != cuts_before) begin
        outcome = 1;
        cuts_seen[cut_size] = 1'b1;
        if (after_value) fail($sformatf("host reset sweep step %0d: the reply was cut after %0d bytes, yet the next STATUS carries strobe seen 1", step, cut_size));
      end else outcome = after_value ? 0 : 1;
      if (replies == 1 && after_value) fail($sformatf("host reset sweep step %0d: the reply came whole, yet the next STATUS carries strobe seen 1", step));
      if (outcome < previous)
        fail($sformatf("host reset sweep step %0d: outcome %0d (0 request lost, 1 reply lost, 2 reply whole) after outcome %0d at an earlier step", step, outcome, previous));
      previous = outcome;
      counts[outcome]++;
    end

    $display("NOTE: host reset sweep of %0d steps in %0d cycles: request lost %0d, reply lost %0d, reply whole %0d",
             last - first + 1, cycle - started_at, counts[0], counts[1], counts[2]);
    if (previous != 2) fail("host reset sweep ends before the reply's last byte");
    for (int bytes = 1; bytes <= 8; bytes++)
      if (!cuts_seen[bytes]) fail($sformatf("host reset sweep never cut the reply after %0d bytes", bytes));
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

    // Strobe seen with scan_en low. The strobe discards the slot in
    // progress, which holds nothing that a STATUS shows.
    do_strobe();
    repeat (20) @(posedge clk);
    send_body('{8'h03});
    expect_status(8'h16, 8'h07, "after a strobe in test mode");
    send_body('{8'h03});
    expect_status(8'h06, 8'h07, "second STATUS after a strobe in test mode");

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
        "watchdog":    watchdog_cycles = number(words[1]);
        "figure":      $display("FIGURE %s %0.1f", words[1], $realtime);
        "signal":      set_signal();
        "strobe":      do_strobe();
        "strobe_train": strobe_train(int'(number(words[1])), int'(number(words[2])));
        "strobe_wait": wait (!train_running);
        "held_reset":  held_reset(words[1], int'(number(words[2])), int'(number(words[words.size() - 1])));
        "take_sweep":  take_sweep(int'(number(words[1])), int'(number(words[2])));
        "hrst_sweep":  hrst_sweep(int'(number(words[1])), int'(number(words[2])), int'(number(words[3])));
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
    $display("checked %0d replies, %0d converter clock faults, strobe seen in %0d of %0d STATUS replies", checked, adc_errors, flag_ones, flag_replies);
    if (errors == 0 && adc_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, %0d converter clock faults", errors, adc_errors);
    $finish;
  end

endmodule
