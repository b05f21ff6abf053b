// Reset and time stamp top-level bench

`timescale 1ns / 1ps

module tb_resets #(
  parameter int LANES = 3
);

  localparam realtime TS_PERIOD = 100.0;

  localparam logic [3:0] TYPE_WRITE = 4'd1;
  localparam logic [3:0] TYPE_READ = 4'd2;
  localparam logic [3:0] TYPE_REFERENCE = 4'd3;
  localparam logic [3:0] TYPE_DETECT = 4'd4;
  localparam logic [3:0] TYPE_STATUS = 4'd5;
  localparam logic [3:0] TYPE_RESULT = 4'd8;
  localparam logic [3:0] TYPE_READ_REPLY = 4'd9;
  localparam logic [3:0] TYPE_STATUS_REPLY = 4'd10;
  localparam logic [3:0] TYPE_PASS_END = 4'd11;

  localparam int ROTATOR = 0;
  localparam int ACCUMULATOR = 1;
  localparam int CORRELATOR = 2;

  // Clocks
  logic core_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ts_clk = 1'b0;
  realtime core_half = 4.34;
  realtime core_period = 8.68;
  realtime rx_half = 16.275;
  realtime rx_period = 32.55;
  string grade = "115m2";
  bit core_run = 1'b1;
  bit pkt_run = 1'b1;

  // pkt_clk toggles on core_clk rising edges in the same process, so both
  // domains sample the values from before the edge
  task automatic start_clock_processes();
    fork
      forever begin
        #(core_half);
        if (core_run) begin
          core_clk = 1'b1;
          if (pkt_clk) begin
            pkt_clk = 1'b0;
          end else if (pkt_run) begin
            pkt_clk = 1'b1;
          end
        end
        #(core_half);
        core_clk = 1'b0;
      end
      forever #(rx_half) rx_clk = ~rx_clk;
      forever #(TS_PERIOD / 2) ts_clk = ~ts_clk;
    join_none
  endtask

  // Stop pkt_clk low, and core_clk too if asked
  task automatic stop_clocks(bit with_core);
    pkt_run = 1'b0;
    wait (!pkt_clk);
    if (with_core) core_run = 1'b0;
    #(4 * core_period);
  endtask

  // Restart both on a common rising edge
  task automatic start_clocks();
    core_run = 1'b1;
    pkt_run = 1'b1;
    @(posedge pkt_clk);
  endtask

  // Ports
  logic        core_rst_n = 1'b1;
  logic        pkt_rst_n = 1'b1;
  logic        rx_rst_n = 1'b1;
  logic        ts_rst_n = 1'b1;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic        sample_valid = 1'b0;
  logic [31:0] gps_time = '0;
  logic        gps_pps = 1'b0;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_in_first = 1'b0;
  logic        pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic        pkt_out_valid;
  logic        pkt_out_first;
  logic        pkt_out_ready = 1'b1;
  logic [35:0] scan_out;

`ifdef NETLIST
  sextans_ssb dut (
`else
  sextans_ssb #(.LANES(LANES)) dut (
`endif
    .core_clk     (core_clk),
    .pkt_clk      (pkt_clk),
    .rx_clk       (rx_clk),
    .ts_clk       (ts_clk),
    .scan_clk     (1'b0),
    .core_rst_n   (core_rst_n),
    .pkt_rst_n    (pkt_rst_n),
    .rx_rst_n     (rx_rst_n),
    .ts_rst_n     (ts_rst_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .gps_time     (gps_time),
    .gps_pps      (gps_pps),
    .pkt_in_data  (pkt_in_data),
    .pkt_in_valid (pkt_in_valid),
    .pkt_in_first (pkt_in_first),
    .pkt_in_ready (pkt_in_ready),
    .pkt_out_data (pkt_out_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_first(pkt_out_first),
    .pkt_out_ready(pkt_out_ready),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (36'd0),
`ifdef NETLIST
  `include "netlist_inputs.svh"
`endif
    .scan_out     (scan_out)
  );

  // Check counting
  int passed = 0;
  int failed = 0;
  string run_name = "";

  function automatic void check(string name, bit ok, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s: %s", run_name, name);
    end else begin
      failed++;
      $display("FAIL %s: %s %s", run_name, name, detail);
    end
  endfunction

  function automatic void step(string text);
    $display("%9.3f us: %s", $realtime / 1000.0, text);
  endfunction

  // Deterministic noise
  logic [31:0] noise_state = 32'h1234_5678;

  function automatic logic [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic logic [23:0] noise_sample();
    logic [31:0] value = noise();
    return {{3{value[8]}}, value[8:0], {3{value[24]}}, value[24:16]};
  endfunction

  // Sample port, one queued sample every four rx_clk cycles
  logic [23:0] sample_queue[$];
  int rx_wait = 0;
  bit samples_by_hand = 1'b0;

  always @(posedge rx_clk) begin
    #1;
    rx_wait++;
    if (samples_by_hand) begin
      rx_wait = 0;
    end else if (rx_wait >= 4 && sample_queue.size() > 0) begin
      {sample_i, sample_q} = sample_queue.pop_front();
      sample_valid = 1'b1;
      rx_wait = 0;
    end else begin
      sample_valid = 1'b0;
    end
  end

  task automatic queue_noise(int count);
    repeat (count) sample_queue.push_back(noise_sample());
  endtask

  // Wait until queued samples have left the FIFO and passed the rotator
  task automatic drain_samples();
    wait (sample_queue.size() == 0);
    repeat (7) @(posedge rx_clk);
    #400;
  endtask

  // Packet-in driver. Ready is stable between pkt_clk edges, so the value
  // seen after valid rises decides the transfer at the next edge.
  realtime last_take_time = 0;
  realtime aligned_time = -1;
  int in_count = 0;

  task automatic put_word(logic first, logic [31:0] data);
    bit ready_seen;
    if ($realtime != aligned_time) #0.3;
    pkt_in_valid = 1'b1;
    pkt_in_first = first;
    pkt_in_data = data;
    forever begin
      ready_seen = pkt_in_ready;
      @(posedge pkt_clk);
      if (ready_seen) break;
      #0.1;
    end
    last_take_time = $realtime;
    in_count++;
    #0.5;
    pkt_in_valid = 1'b0;
    pkt_in_first = 1'b0;
    pkt_in_data = $urandom();
    aligned_time = $realtime;
  endtask

  function automatic logic [31:0] header(logic [3:0] kind, int unit, int address, int length);
    return {kind, 4'(unit), 8'(address), 16'(length)};
  endfunction

  task automatic write_register(int unit, int address, logic [31:0] value);
    put_word(1'b1, header(TYPE_WRITE, unit, address, 1));
    put_word(1'b0, value);
  endtask

  // Packet-out sink, collector and port rules. A reset pin that falls
  // between two samples is allowed to clear the port, so that span is not judged.
  bit ready_toggles = 1'b0;
  logic [32:0] out_words[$];
  realtime out_times[$];
  int out_count = 0;
  int reset_events = 0;
  int judged_events = 0;
  int early_drops = 0;
  int quiet_changes = 0;
  logic [32:0] last_word = '0;
  bit last_held = 1'b0;
  bit port_rules_on = 1'b0;

  always @(negedge core_rst_n or negedge pkt_rst_n) reset_events++;

  always @(negedge pkt_clk) begin
    int events;
    bit offered;
    logic [32:0] word;
    events = reset_events;
    word = {pkt_out_first, pkt_out_data};
    offered = pkt_out_valid && pkt_out_ready;
    if (port_rules_on && core_rst_n && pkt_rst_n && events == judged_events) begin
      if (last_held && (!pkt_out_valid || word != last_word)) begin
        early_drops++;
        if (early_drops <= 5) begin
          check("valid held until the word is taken", 1'b0,
                $sformatf("word %0d:0x%08x, now valid %0d word %0d:0x%08x", last_word[32], last_word[31:0],
                          pkt_out_valid, word[32], word[31:0]));
        end
      end
      if (!pkt_out_valid && word != last_word) begin
        quiet_changes++;
        if (quiet_changes <= 5) begin
          check("no word change while pkt_out_valid is 0", 1'b0,
                $sformatf("word %0d:0x%08x became %0d:0x%08x", last_word[32], last_word[31:0],
                          word[32], word[31:0]));
        end
      end
    end
    judged_events = events;
    last_word = word;
    last_held = pkt_out_valid && !pkt_out_ready;
    @(posedge pkt_clk);
    if (offered && events == reset_events && core_rst_n && pkt_rst_n) begin
      out_words.push_back(word);
      out_times.push_back($realtime);
      out_count++;
    end
    #0.5;
    pkt_out_ready = ready_toggles ? !pkt_out_ready : 1'b1;
  end

  // Take one packet from the collector, with the edges of its first and last words
  task automatic get_packet(output logic [31:0] words[$], input realtime timeout, output bit complete,
                            output realtime header_time, output realtime end_time);
    realtime start = $realtime;
    logic [32:0] word;
    realtime when;
    words = {};
    complete = 1'b0;
    header_time = 0;
    end_time = 0;
    while ($realtime - start < timeout) begin
      if (out_words.size() == 0) begin
        @(posedge pkt_clk);
        #0.1;
        continue;
      end
      word = out_words.pop_front();
      when = out_times.pop_front();
      if (word[32]) begin
        words = {};
        header_time = when;
      end else if (words.size() == 0) begin
        continue;
      end
      words.push_back(word[31:0]);
      if (words.size() == int'(words[0][15:0]) + 1) begin
        complete = 1'b1;
        end_time = when;
        return;
      end
    end
  endtask

  task automatic read_register(int unit, int address, output logic [31:0] value);
    logic [31:0] words[$];
    bit complete;
    realtime header_time;
    realtime end_time;
    put_word(1'b1, header(TYPE_READ, unit, address, 0));
    get_packet(words, 20000, complete, header_time, end_time);
    value = complete ? words[1] : 32'hdead_beef;
    if (!complete || words[0] != header(TYPE_READ_REPLY, unit, address, 1)) begin
      check($sformatf("read reply of unit %0d address 0x%02x", unit, address), 1'b0,
            complete ? $sformatf("header 0x%08x", words[0]) : "no reply");
    end
  endtask

  task automatic expect_register(string name, int unit, int address, logic [31:0] expected);
    logic [31:0] value;
    read_register(unit, address, value);
    check(name, value == expected, $sformatf("read 0x%08x, expected 0x%08x", value, expected));
  endtask

  task automatic get_status(output logic [31:0] words[$]);
    bit complete;
    realtime header_time;
    realtime end_time;
    put_word(1'b1, header(TYPE_STATUS, 0, 0, 0));
    get_packet(words, 20000, complete, header_time, end_time);
    if (!complete || words[0] != header(TYPE_STATUS_REPLY, 0, 0, 3)) begin
      check("status reply", 1'b0, "no status packet");
      words = {};
      repeat (4) words.push_back(32'hffff_ffff);
    end
  endtask

  // Reference of random 5-bit taps
  task automatic load_reference(logic [31:0] seed);
    noise_state = seed;
    put_word(1'b1, header(TYPE_REFERENCE, 0, 0, 256));
    repeat (256) put_word(1'b0, noise() & 32'h3fff_ffff);
  endtask

  // Give a 1PPS edge and note the ts_clk edge whose tick is 0
  realtime pps_edge_time = 0;

  task automatic pulse_pps(logic [31:0] second);
    @(negedge ts_clk);
    gps_time = second;
    repeat (2) @(negedge ts_clk);
    gps_pps = 1'b1;
    @(posedge ts_clk);
    pps_edge_time = $realtime;
    repeat (5) @(negedge ts_clk);
    gps_pps = 1'b0;
  endtask

  // Wait until an absolute time
  task automatic wait_until(realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // Index of the first ts_clk edge at or after a time, counted from a base edge
  function automatic int edge_at_or_after(realtime when, realtime base);
    int steps = 0;
    while (base + steps * TS_PERIOD < when - 0.001) steps++;
    return steps;
  endfunction

  // Power-on reset of every domain. The pins start high, because a
  // two-state simulator applies an asynchronous reset only on its falling edge.
  task automatic reset_all();
    #300;
    core_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    #1000;
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    wait (pkt_in_ready);
    repeat (4) @(posedge pkt_clk);
  endtask

  // Core reset with core_clk and pkt_clk stopped, then samples
  task automatic run_core_reset_clock_stopped();
    logic [31:0] status[$];
    logic [31:0] value;
    int drops_before;

    step("300 samples after power-up");
    queue_noise(300);
    drain_samples();
    get_status(status);
    drops_before = status[1][15:0];
    check("no drops before the reset", drops_before == 0, $sformatf("%0d", drops_before));

    step("stop core_clk and pkt_clk low");
    stop_clocks(1'b1);
    #500;
    step("pulse core_rst_n for 400 ns with core_clk stopped");
    core_rst_n = 1'b0;
    #400;
    core_rst_n = 1'b1;
    #1000;
    step("restart core_clk and pkt_clk");
    start_clocks();

    step("850 samples");
    queue_noise(850);
    drain_samples();
    get_status(status);
    check("drop count kept through the core reset", status[1][15:0] == drops_before,
          $sformatf("%0d, expected %0d", status[1][15:0], drops_before));
    check("status shows the timeline armed and timing not lost", status[2][2:1] == 2'b01,
          $sformatf("0x%08x", status[2]));
    read_register(ROTATOR, 8'h12, value);
    check("timeline at index 850 after 850 samples", value == (32'h0100_0000 | 850),
          $sformatf("read 0x%08x, expected 0x%08x", value, 32'h0100_0000 | 850));
  endtask

  // pkt reset with pkt_clk stopped after an odd or even count of words
  task automatic run_pkt_reset_clock_stopped(bit with_detect);
    logic [31:0] status[$];
    logic [31:0] words[$];
    logic [32:0] after[$];
    logic [32:0] expected[$];
    logic [31:0] value;
    bit complete;
    realtime header_time;
    realtime end_time;
    int in_expected = with_detect ? 262 : 261;
    int out_expected = with_detect ? 15 : 6;

    step("write, read, reference and status packets with a stalling receiver");
    ready_toggles = 1'b1;
    write_register(CORRELATOR, 8'h02, 32'h3f0);
    read_register(CORRELATOR, 8'h02, value);
    check("threshold read back", value == 32'h3f0, $sformatf("0x%08x", value));
    load_reference(32'h5eed_0002);
    if (with_detect) begin
      step("detect over beam 0");
      put_word(1'b1, header(TYPE_DETECT, 0, 8'h01, 0));
      get_packet(words, 20000, complete, header_time, end_time);
      check("result of beam 0", complete && words[0] == header(TYPE_RESULT, 0, 0, 6),
            complete ? $sformatf("header 0x%08x", words[0]) : "none");
      get_packet(words, 20000, complete, header_time, end_time);
      check("pass end of beam 0", complete && words[0] == header(TYPE_PASS_END, 0, 0, 1) && words[1] == 32'h01,
            complete ? $sformatf("0x%08x 0x%08x", words[0], words[1]) : "none");
    end
    get_status(status);
    check("reference loaded in status", status[2][0] == 1'b1, $sformatf("0x%08x", status[2]));
    check("lanes in status", status[2][23:20] == LANES, $sformatf("0x%08x", status[2]));
    ready_toggles = 1'b0;
    #500;
    check("every reply received", out_words.size() == 0, $sformatf("%0d words left", out_words.size()));
    check($sformatf("%0d words taken", in_expected), in_count == in_expected, $sformatf("%0d", in_count));
    check($sformatf("%0d words sent", out_expected), out_count == out_expected, $sformatf("%0d", out_count));

    // Clear the record before the reset
    out_words = {};
    out_times = {};
    step("stop pkt_clk low with core_clk running");
    stop_clocks(1'b0);
    #200;
    step("pulse pkt_rst_n for 500 ns with pkt_clk stopped");
    pkt_rst_n = 1'b0;
    #500;
    pkt_rst_n = 1'b1;
    #500;
    // Stall the receiver every other cycle in the detect case
    step("restart pkt_clk");
    ready_toggles = with_detect;
    start_clocks();
    repeat (100) @(posedge core_clk);

    step("read rotator 0x12 and status");
    put_word(1'b1, header(TYPE_READ, ROTATOR, 8'h12, 0));
    put_word(1'b1, header(TYPE_STATUS, 0, 0, 0));
    #5000;
    after = out_words;
    out_words = {};
    out_times = {};
    foreach (after[n]) $display("  word %0d after the reset: first %0d data 0x%08x", n, after[n][32], after[n][31:0]);

    expected.push_back({1'b1, header(TYPE_READ_REPLY, ROTATOR, 8'h12, 1)});
    expected.push_back({1'b0, 32'h0100_0000});
    expected.push_back({1'b1, header(TYPE_STATUS_REPLY, 0, 0, 3)});
    check("first word after the reset is a header", after.size() > 0 && after[0][32],
          after.size() > 0 ? $sformatf("first %0d data 0x%08x", after[0][32], after[0][31:0]) : "no word");
    check("read reply comes first", after.size() > 1 && after[0] == expected[0] && after[1] == expected[1],
          after.size() > 1 ? $sformatf("%0d:0x%08x %0d:0x%08x", after[0][32], after[0][31:0], after[1][32],
                                       after[1][31:0]) : "missing");
    check("status reply comes next", after.size() > 2 && after[2] == expected[2],
          after.size() > 2 ? $sformatf("%0d:0x%08x", after[2][32], after[2][31:0]) : "missing");
    check("status payload without first and with the lanes",
          after.size() > 5 && after[3][32] == 1'b0 && after[4][32] == 1'b0 && after[5][32] == 1'b0
          && after[4][23:20] == LANES,
          after.size() > 4 ? $sformatf("word 2 0x%08x", after[4][31:0]) : "missing");
    check("only the two replies asked for", after.size() == 6, $sformatf("%0d words", after.size()));
  endtask

  // Detect with mask 0, then a detect over beam 0 a few core_clk cycles behind its pass end
  task automatic run_detect_mask_zero();
    logic [31:0] words[$];
    bit complete;
    realtime header_time;
    realtime end_time;
    realtime result_time;
    realtime toggle;
    realtime first_edge;
    realtime earliest;
    realtime zero_take;
    realtime zero_sent;
    logic [31:0] second = 32'h1234_0042;
    int low;

    step("load the reference and give a 1PPS edge");
    load_reference(32'h5eed_0003);
    expect_register("reference loaded", CORRELATOR, 8'h01, 1);
    pulse_pps(second);

    for (int gap = 0; gap < 8; gap++) begin
      #1000;
      step($sformatf("detect with mask 0, then mask 0x01 %0d core_clk cycles after its pass end", gap));
      put_word(1'b1, header(TYPE_DETECT, 0, 8'h00, 0));
      zero_take = last_take_time;
      get_packet(words, 20000, complete, zero_sent, end_time);
      check($sformatf("gap %0d: pass end of mask 0", gap),
            complete && words[0] == header(TYPE_PASS_END, 0, 0, 1) && words[1] == 32'h0,
            complete ? $sformatf("0x%08x 0x%08x", words[0], words[1]) : "none");

      // Check that the mask 0 pass end waits for its own stamp
      toggle = zero_take + 5 * core_period;
      low = edge_at_or_after(toggle, pps_edge_time) + 1;
      first_edge = pps_edge_time + (low - 1) * TS_PERIOD;
      earliest = first_edge + 3 * TS_PERIOD + 3 * core_period;
      check($sformatf("gap %0d: pass end of mask 0 no earlier than its stamp", gap), zero_sent >= earliest,
            $sformatf("pass end %0.2f ns after the header, earliest %0.2f ns", zero_sent - zero_take,
                      earliest - zero_take));

      // Offer the header gap cycles after the edge that took the pass end
      wait_until(end_time + gap * core_period);
      put_word(1'b1, header(TYPE_DETECT, 0, 8'h01, 0));
      header_time = last_take_time;
      get_packet(words, 20000, complete, result_time, end_time);
      check($sformatf("gap %0d: result of beam 0", gap), complete && words[0] == header(TYPE_RESULT, 0, 0, 6),
            complete ? $sformatf("header 0x%08x", words[0]) : "none");
      if (!complete) continue;

      // The request toggles five core_clk cycles after the header edge in an
      // idle block. The stamp is the time at its second or third ts_clk edge,
      // and it reaches core_clk no sooner than three cycles after the capture edge.
      toggle = header_time + 5 * core_period;
      low = edge_at_or_after(toggle, pps_edge_time) + 1;
      first_edge = pps_edge_time + (low - 1) * TS_PERIOD;
      earliest = first_edge + 3 * TS_PERIOD + 3 * core_period;
      check($sformatf("gap %0d: stamp tick within its own request's window", gap),
            words[6] >= low && words[6] <= low + 1,
            $sformatf("tick %0d, expected %0d to %0d", words[6], low, low + 1));
      check($sformatf("gap %0d: stamp second", gap), words[5] == second, $sformatf("0x%08x", words[5]));
      check($sformatf("gap %0d: first result no earlier than the stamp", gap), result_time >= earliest,
            $sformatf("result %0.2f ns after the header, earliest %0.2f ns", result_time - header_time,
                      earliest - header_time));
      get_packet(words, 20000, complete, header_time, end_time);
      check($sformatf("gap %0d: pass end of beam 0", gap),
            complete && words[0] == header(TYPE_PASS_END, 0, 0, 1) && words[1] == 32'h01,
            complete ? $sformatf("0x%08x 0x%08x", words[0], words[1]) : "none");
    end
  endtask

  // Core reset falling shortly before an rx_clk edge that offers one sample
  task automatic run_core_reset_drop();
    realtime offsets[12] = '{0.5, 1.0, 2.0, 3.5, 5.0, 7.5, 10.0, 13.0, 17.0, 21.0, 25.5, 30.0};
    logic [31:0] status[$];
    logic [31:0] value;
    int drops_before;
    realtime edge_time;
    realtime fall_time;

    samples_by_hand = 1'b1;
    foreach (offsets[n]) begin
      get_status(status);
      drops_before = status[1][15:0];
      read_register(ROTATOR, 8'h12, value);
      check($sformatf("%0.1f ns: timeline idle at index 0", offsets[n]), value == 32'h0100_0000,
            $sformatf("read 0x%08x", value));
      step($sformatf("core_rst_n falls %0.1f ns before the rx_clk edge of one sample", offsets[n]));

      // Offer the sample for one edge only
      @(posedge rx_clk);
      edge_time = $realtime;
      fall_time = edge_time + rx_period - offsets[n];
      #0.2;
      {sample_i, sample_q} = noise_sample();
      sample_valid = 1'b1;
      wait_until(fall_time);
      core_rst_n = 1'b0;
      @(posedge rx_clk);
      #1;
      sample_valid = 1'b0;
      wait_until(fall_time + 1000);
      core_rst_n = 1'b1;
      wait (pkt_in_ready);
      repeat (4) @(posedge pkt_clk);

      get_status(status);
      check($sformatf("%0.1f ns: sample counted as dropped", offsets[n]), status[1][15:0] == drops_before + 1,
            $sformatf("drop count %0d, expected %0d", status[1][15:0], drops_before + 1));
      read_register(ROTATOR, 8'h12, value);
      check($sformatf("%0.1f ns: timeline still at index 0", offsets[n]), value == 32'h0100_0000,
            $sformatf("read 0x%08x", value));
    end
    samples_by_hand = 1'b0;
  endtask

  // Offer one sample at the count-th rx_clk edge from now
  task automatic offer_at_edge(int count);
    repeat (count - 1) @(posedge rx_clk);
    #1;
    {sample_i, sample_q} = noise_sample();
    sample_valid = 1'b1;
    @(posedge rx_clk);
    #1;
    sample_valid = 1'b0;
  endtask

  // Core reset released with every clock running, then one sample at edge k
  task automatic run_core_reset_release_edge();
    localparam int FIRST_EDGE = 5;
    logic [31:0] status[$];
    logic [31:0] value;
    int drops_before;
    int drops_after;
    int first_taken = 0;
    bit taken;
    int following = 849;

    samples_by_hand = 1'b1;
    for (int k = 1; k <= 8; k++) begin
      get_status(status);
      drops_before = status[1][15:0];
      step($sformatf("edge %0d: core reset, drop count %0d", k, drops_before));

      // Release a quarter rx_clk period after an rx_clk edge
      core_rst_n = 1'b0;
      #1000;
      @(posedge rx_clk);
      #(rx_period / 4);
      core_rst_n = 1'b1;

      step($sformatf("edge %0d: one sample at rx_clk edge %0d after the release", k, k));
      offer_at_edge(k);
      wait (pkt_in_ready);
      repeat (4) @(posedge pkt_clk);
      #1000;

      get_status(status);
      drops_after = status[1][15:0];
      if (k < FIRST_EDGE) begin
        check($sformatf("edge %0d: sample dropped and counted", k), drops_after == drops_before + 1,
              $sformatf("drop count %0d, expected %0d", drops_after, drops_before + 1));
      end else begin
        check($sformatf("edge %0d: sample not dropped", k), drops_after == drops_before,
              $sformatf("drop count %0d, expected %0d", drops_after, drops_before));
      end

      // Read the index only past beam 0's SSB, because the rotator holds
      // register reads while an SSB is open after its first sample.
      step($sformatf("edge %0d: %0d more samples", k, following));
      samples_by_hand = 1'b0;
      queue_noise(following);
      drain_samples();
      samples_by_hand = 1'b1;
      get_status(status);
      check($sformatf("edge %0d: no drops among the later samples", k), status[1][15:0] == drops_after,
            $sformatf("drop count %0d, expected %0d", status[1][15:0], drops_after));
      read_register(ROTATOR, 8'h12, value);
      $display("  edge %0d: drop count %0d to %0d, rotator 0x12 reads 0x%08x", k, drops_before, drops_after, value);
      taken = value == (32'h0100_0000 | (following + 1));
      if (taken && drops_after == drops_before && first_taken == 0) first_taken = k;
      if (k < FIRST_EDGE) begin
        check($sformatf("edge %0d: timeline index without the sample", k), value == (32'h0100_0000 | following),
              $sformatf("read 0x%08x, expected 0x%08x", value, 32'h0100_0000 | following));
      end else begin
        check($sformatf("edge %0d: timeline index with the sample", k), taken,
              $sformatf("read 0x%08x, expected 0x%08x", value, 32'h0100_0000 | (following + 1)));
      end
    end
    samples_by_hand = 1'b0;

    if (first_taken > 0) begin
      $display("first sample taken at rx_clk edge %0d after core_rst_n rises", first_taken);
    end else begin
      $display("no sample taken at rx_clk edges 1 to 8 after core_rst_n rises");
    end
  endtask

  // rx reset with core_clk and pkt_clk stopped or running, then arm again
  task automatic rx_reset_phase(bit stop_core);
    string label = stop_core ? "core_clk stopped" : "core_clk running";
    logic [31:0] status[$];
    logic [31:0] value;
    int drops_before;
    int stream = 901;
    int after_arm = 850;

    // Stop each stream between the SSBs of beams 0 and 1, where the rotator
    // grants register reads.
    step($sformatf("%s: arm the timeline at index 0 and stream %0d samples", label, stream));
    write_register(ROTATOR, 8'h12, 32'd0);
    expect_register($sformatf("%s: timeline armed at index 0", label), ROTATOR, 8'h12, 32'h0100_0000);
    queue_noise(stream);
    drain_samples();
    get_status(status);
    drops_before = status[1][15:0];
    expect_register($sformatf("%s: timeline at index %0d before the reset", label, stream), ROTATOR, 8'h12,
                    32'h0100_0000 | stream);

    if (stop_core) begin
      step($sformatf("%s: stop core_clk and pkt_clk low", label));
      stop_clocks(1'b1);
    end
    step($sformatf("%s: pulse rx_rst_n for 1 us", label));
    rx_rst_n = 1'b0;
    #1000;
    rx_rst_n = 1'b1;
    #1000;
    if (stop_core) begin
      step($sformatf("%s: restart core_clk and pkt_clk", label));
      start_clocks();
    end
    #1000;

    // Check no stale word moved the index before any sample arrives
    expect_register($sformatf("%s: timeline unchanged until samples arrive", label), ROTATOR, 8'h12,
                    32'h0100_0000 | stream);

    step($sformatf("%s: one sample after the reset", label));
    queue_noise(1);
    drain_samples();
    read_register(ROTATOR, 8'h12, value);
    check($sformatf("%s: timeline disarmed with timing lost", label), value[25:24] == 2'b10,
          $sformatf("read 0x%08x", value));
    get_status(status);
    check($sformatf("%s: status shows the timeline disarmed and timing lost", label), status[2][2:1] == 2'b10,
          $sformatf("0x%08x", status[2]));

    step($sformatf("%s: arm at index 0 and stream %0d samples", label, after_arm));
    write_register(ROTATOR, 8'h12, 32'd0);
    queue_noise(after_arm);
    drain_samples();
    get_status(status);
    check($sformatf("%s: drop count unchanged by the reset", label), status[1][15:0] == drops_before,
          $sformatf("%0d, expected %0d", status[1][15:0], drops_before));
    check($sformatf("%s: status shows the timeline armed and timing not lost", label), status[2][2:1] == 2'b01,
          $sformatf("0x%08x", status[2]));
    expect_register($sformatf("%s: timeline at index %0d", label, after_arm), ROTATOR, 8'h12,
                    32'h0100_0000 | after_arm);
  endtask

  // Run the control with core_clk running first
  task automatic run_rx_reset_core_clock_stopped();
    rx_reset_phase(1'b0);
    rx_reset_phase(1'b1);
  endtask

  function automatic string plural(int count);
    string ending = "";
    if (count != 1) ending = "s";
    return ending;
  endfunction

  // Pulses of 1 us low, 1 us apart, ending 1 us after the last rise
  task automatic pulse_rx_reset(int count);
    repeat (count) begin
      rx_rst_n = 1'b0;
      #1000;
      rx_rst_n = 1'b1;
      #1000;
    end
  endtask

  // Stop core_clk and pkt_clk low, pulse rx_rst_n, then restart them
  task automatic rx_resets_with_clocks(string label, int resets, bit stop_core);
    if (stop_core) begin
      step($sformatf("%s: stop core_clk and pkt_clk low", label));
      stop_clocks(1'b1);
      #(300 - 4 * core_period);
    end else begin
      #300;
    end
    step($sformatf("%s: pulse rx_rst_n low for 1 us, %0d time%s", label, resets, plural(resets)));
    pulse_rx_reset(resets);
    if (stop_core) begin
      step($sformatf("%s: restart core_clk and pkt_clk", label));
      start_clocks();
    end
    #2000;
  endtask

  // rx resets between two samples, counted from a power-up reset
  task automatic rx_reset_count_phase(int resets, bit stop_core);
    string label = $sformatf("%0d rx reset%s, %s", resets, plural(resets),
                             stop_core ? "core_clk stopped" : "core_clk running");
    logic [31:0] status[$];
    logic [31:0] value;
    int drops_before;
    int stream = 301;
    int after_arm = 850;

    // Move beam 0's window past every index streamed here, so that the
    // rotator grants reads at each step.
    step($sformatf("%s: beam 0's PSS window to index 4000, then %0d samples", label, stream));
    write_register(ROTATOR, 8'h08, 32'd4000);
    expect_register($sformatf("%s: beam 0's PSS window at index 4000", label), ROTATOR, 8'h08, 32'd4000);
    queue_noise(stream);
    drain_samples();
    get_status(status);
    drops_before = status[1][15:0];
    check($sformatf("%s: no drops before the resets", label), drops_before == 0, $sformatf("%0d", drops_before));
    expect_register($sformatf("%s: timeline at index %0d before the resets", label, stream), ROTATOR, 8'h12,
                    32'h0100_0000 | stream);

    rx_resets_with_clocks(label, resets, stop_core);

    step($sformatf("%s: read rotator 0x12 before any sample", label));
    expect_register($sformatf("%s: timeline unchanged until samples arrive", label), ROTATOR, 8'h12,
                    32'h0100_0000 | stream);

    step($sformatf("%s: one sample after the resets", label));
    queue_noise(1);
    drain_samples();
    read_register(ROTATOR, 8'h12, value);
    check($sformatf("%s: timeline disarmed with timing lost", label), value[25:24] == 2'b10,
          $sformatf("read 0x%08x", value));
    get_status(status);
    check($sformatf("%s: status shows the timeline disarmed and timing lost", label), status[2][2:1] == 2'b10,
          $sformatf("0x%08x", status[2]));

    step($sformatf("%s: arm at index 0 and stream %0d samples", label, after_arm));
    write_register(ROTATOR, 8'h12, 32'd0);
    queue_noise(after_arm);
    drain_samples();
    get_status(status);
    check($sformatf("%s: drop count unchanged by the resets", label), status[1][15:0] == drops_before,
          $sformatf("%0d, expected %0d", status[1][15:0], drops_before));
    check($sformatf("%s: status shows the timeline armed and timing not lost", label), status[2][2:1] == 2'b01,
          $sformatf("0x%08x", status[2]));
    expect_register($sformatf("%s: timeline at index %0d", label, after_arm), ROTATOR, 8'h12,
                    32'h0100_0000 | after_arm);
  endtask

  // Two resets with core_clk stopped, the same with core_clk running, then one, three and four
  task automatic run_rx_reset_twice_core_clock_stopped();
    int counts[3] = '{1, 3, 4};
    rx_reset_count_phase(2, 1'b1);
    reset_all();
    step("power-up reset done");
    rx_reset_count_phase(2, 1'b0);
    foreach (counts[n]) begin
      reset_all();
      step("power-up reset done");
      rx_reset_count_phase(counts[n], 1'b1);
    end
  endtask

  // Detect over beam 0, returning the result words
  task automatic detect_beam_zero(string label, output logic [31:0] result[$]);
    logic [31:0] words[$];
    bit complete;
    realtime header_time;
    realtime end_time;
    put_word(1'b1, header(TYPE_DETECT, 0, 8'h01, 0));
    // Allow 1 ms, since a pass over a valid beam runs for hundreds of microseconds
    get_packet(result, 1_000_000, complete, header_time, end_time);
    check($sformatf("%s: result of beam 0", label), complete && result[0] == header(TYPE_RESULT, 0, 0, 6),
          complete ? $sformatf("header 0x%08x", result[0]) : "none");
    if (!complete) begin
      result = {};
      repeat (7) result.push_back(32'hffff_ffff);
    end
    $display("  %s: result words 1 to 6 0x%08x 0x%08x 0x%08x 0x%08x 0x%08x 0x%08x", label, result[1], result[2],
             result[3], result[4], result[5], result[6]);
    get_packet(words, 20000, complete, header_time, end_time);
    check($sformatf("%s: pass end of beam 0", label),
          complete && words[0] == header(TYPE_PASS_END, 0, 0, 1) && words[1] == 32'h01,
          complete ? $sformatf("0x%08x 0x%08x", words[0], words[1]) : "none");
  endtask

  // Beam 0 without a valid flag reads 0 in words 1 to 3, the SSB count included
  task automatic expect_beam_zero_not_valid(string label);
    logic [31:0] result[$];
    detect_beam_zero(label, result);
    check($sformatf("%s: buffer valid 0", label), result[1][25] == 1'b0, $sformatf("word 1 0x%08x", result[1]));
    check($sformatf("%s: detected 0", label), result[1][24] == 1'b0, $sformatf("word 1 0x%08x", result[1]));
    check($sformatf("%s: words 1 to 3 all 0", label), result[1] == 0 && result[2] == 0 && result[3] == 0,
          $sformatf("0x%08x 0x%08x 0x%08x", result[1], result[2], result[3]));
  endtask

  // Two rx resets with core_clk stopped while beam 0's first SSB lacks 12 samples
  task automatic run_rx_reset_twice_core_clock_stopped_detect();
    logic [31:0] status[$];
    logic [31:0] result[$];
    int window = 10;
    int sss_offset = 256;
    int last_index = 599;
    int stream = 500;
    int after_arm = 520;
    int drops_before;

    step("beam 0's PSS window to index 4000, then 16 samples");
    write_register(ROTATOR, 8'h08, 32'd4000);
    queue_noise(16);
    drain_samples();
    expect_register("timeline at index 16", ROTATOR, 8'h12, 32'h0100_0010);

    step("load the reference");
    load_reference(32'h5eed_0004);
    expect_register("reference loaded", CORRELATOR, 8'h01, 1);

    step($sformatf("layout: every PSS window at index %0d, SSS offset %0d, last index %0d", window, sss_offset,
                   last_index));
    // Arm at index 0 before moving the windows. Index 16 lies inside the new
    // windows, and the rotator would hold the writes there until a sample arrives.
    write_register(ROTATOR, 8'h12, 32'd0);
    for (int beam = 0; beam < 8; beam++) write_register(ROTATOR, 8'h08 + beam, window);
    write_register(ROTATOR, 8'h10, sss_offset);
    write_register(ROTATOR, 8'h11, last_index);
    for (int beam = 0; beam < 8; beam++) begin
      expect_register($sformatf("PSS window of beam %0d", beam), ROTATOR, 8'h08 + beam, window);
    end
    expect_register("SSS offset", ROTATOR, 8'h10, sss_offset);
    expect_register("last index", ROTATOR, 8'h11, last_index);

    // Stop 12 samples short of the end of beam 0's SSS window, at index 510
    step($sformatf("arm the timeline at index %0d and stream %0d samples", window, stream));
    write_register(ROTATOR, 8'h12, window);
    expect_register($sformatf("timeline armed at index %0d", window), ROTATOR, 8'h12, 32'h0100_0000 | window);
    queue_noise(stream);
    drain_samples();
    get_status(status);
    drops_before = status[1][15:0];
    check("no drops before the resets", drops_before == 0, $sformatf("%0d", drops_before));
    check("no valid flag while beam 0's first SSB is open", status[2][15:8] == 8'h00,
          $sformatf("0x%08x", status[2]));
    check("status shows the timeline armed and timing not lost", status[2][2:1] == 2'b01,
          $sformatf("0x%08x", status[2]));

    rx_resets_with_clocks("2 rx resets, core_clk stopped", 2, 1'b1);

    step("detect over beam 0 before any sample");
    expect_beam_zero_not_valid("open SSB after the resets");

    step("one sample after the resets");
    queue_noise(1);
    drain_samples();
    get_status(status);
    check("valid flags clear after the sample", status[2][15:8] == 8'h00, $sformatf("0x%08x", status[2]));
    check("status shows the timeline disarmed and timing lost", status[2][2:1] == 2'b10,
          $sformatf("0x%08x", status[2]));
    expect_beam_zero_not_valid("SSB discarded by the sample");

    // Check that a full SSB after the arm sets the flag again
    step($sformatf("arm at index %0d and stream %0d samples", window, after_arm));
    write_register(ROTATOR, 8'h12, window);
    queue_noise(after_arm);
    drain_samples();
    get_status(status);
    check("drop count unchanged by the resets", status[1][15:0] == drops_before,
          $sformatf("%0d, expected %0d", status[1][15:0], drops_before));
    check("beam 0 alone valid after a full SSB", status[2][15:8] == 8'h01, $sformatf("0x%08x", status[2]));
    check("status shows the timeline armed and timing not lost after the arm", status[2][2:1] == 2'b01,
          $sformatf("0x%08x", status[2]));
    expect_register($sformatf("timeline at index %0d", window + after_arm), ROTATOR, 8'h12,
                    32'h0100_0000 | (window + after_arm));
    expect_register("SSB count of beam 0", ACCUMULATOR, 8'h08, 32'd1);
    detect_beam_zero("full SSB after the arm", result);
    check("full SSB after the arm: buffer valid 1", result[1][25] == 1'b1, $sformatf("word 1 0x%08x", result[1]));
    check("full SSB after the arm: SSB count 1", result[3][31:24] == 8'd1, $sformatf("word 3 0x%08x", result[3]));
  endtask

  // Run selection
  initial begin
    string selected;
    if (!$value$plusargs("test=%s", selected)) selected = "core_reset_clock_stopped";
    void'($value$plusargs("grade=%s", grade));
    run_name = selected;
    if (grade == "122m88") begin
      core_half = 4.069;
      rx_half = 15.26;
    end else if (grade != "115m2") begin
      check("known speed grade", 1'b0, grade);
    end
    core_period = 2 * core_half;
    rx_period = 2 * rx_half;
    $display("run %s, LANES %0d, grade %s: core_clk %0.3f ns, pkt_clk %0.3f ns, rx_clk %0.2f ns, ts_clk %0.0f ns",
             selected, LANES, grade, core_period, 2 * core_period, rx_period, TS_PERIOD);
    start_clock_processes();
    reset_all();
    port_rules_on = 1'b1;
    step("power-up reset done");
    case (selected)
      "core_reset_clock_stopped": run_core_reset_clock_stopped();
      "pkt_reset_clock_stopped": run_pkt_reset_clock_stopped(1'b0);
      "pkt_reset_clock_stopped_detect": run_pkt_reset_clock_stopped(1'b1);
      "detect_mask_zero": run_detect_mask_zero();
      "core_reset_drop": run_core_reset_drop();
      "core_reset_release_edge": run_core_reset_release_edge();
      "rx_reset_core_clock_stopped": run_rx_reset_core_clock_stopped();
      "rx_reset_twice_core_clock_stopped": run_rx_reset_twice_core_clock_stopped();
      "rx_reset_twice_core_clock_stopped_detect": run_rx_reset_twice_core_clock_stopped_detect();
      default: check("known run name", 1'b0, selected);
    endcase
    #1000;
    check("valid never lowered before the word is taken", early_drops == 0, $sformatf("%0d times", early_drops));
    check("no word change while pkt_out_valid is 0", quiet_changes == 0, $sformatf("%0d times", quiet_changes));
    $display("RUN %s: %s, %0d passed, %0d failed, %0.1f us simulated", selected, failed == 0 ? "PASS" : "FAIL",
             passed, failed, $realtime / 1000.0);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50_000_000;
    check("run finished in 50 ms of simulated time", 1'b0, "");
    $display("RUN %s: FAIL, %0d passed, %0d failed, timed out", run_name, passed, failed);
    $finish;
  end

endmodule
