// Clock gating top-level bench

`timescale 1ns / 1ps

module tb_gating;

  localparam int LANES = 3;
  localparam realtime CORE_HALF = 4.34;
  localparam realtime CORE_PERIOD = 8.68;
  localparam realtime TS_PERIOD = 100.0;
  localparam int PERIOD_LAST = 153599;
  localparam int SSS_OFFSET = 548;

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
  realtime pkt_lag = 0.0;
  int pkt_phase = 0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #16.275 rx_clk = ~rx_clk;
  always #50 ts_clk = ~ts_clk;

  // pkt_clk at half the core_clk rate, its rising edge on a core_clk rising
  // edge or up to 0.35 ns behind. It runs from its own delay, since a clock
  // made in a core_clk process would see the core flops already updated.
  initial begin
    int lag;
    if ($value$plusargs("pkt_lag_ps=%d", lag)) pkt_lag = lag / 1000.0;
    void'($value$plusargs("pkt_phase=%d", pkt_phase));
    #(CORE_HALF + pkt_lag + (pkt_phase != 0 ? CORE_PERIOD : 0.0));
    forever begin
      pkt_clk = ~pkt_clk;
      #(CORE_PERIOD);
    end
  end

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

  sextans_ssb #(.LANES(LANES)) dut (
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

  // Deterministic noise, reseeded to replay a sample stream
  logic [31:0] noise_state = 32'h1234_5678;

  function automatic logic [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // Sample port, one queued sample every sample_spacing rx_clk cycles
  logic [23:0] sample_queue[$];
  int sample_spacing = 4;
  int rx_wait = 0;
  bit offer_every_cycle = 1'b0;
  longint rx_offered = 0;

  always @(posedge rx_clk) begin
    if (sample_valid) rx_offered++;
    #1;
    rx_wait++;
    if (offer_every_cycle) begin
      sample_valid = 1'b1;
      {sample_i, sample_q} = noise() & 24'h3ff3ff;
    end else if (rx_wait >= sample_spacing && sample_queue.size() > 0) begin
      {sample_i, sample_q} = sample_queue.pop_front();
      sample_valid = 1'b1;
      rx_wait = 0;
    end else begin
      sample_valid = 1'b0;
    end
  end

  function automatic logic [23:0] noise_sample();
    logic [31:0] value = noise();
    return {{3{value[8]}}, value[8:0], {3{value[24]}}, value[24:16]};
  endfunction

  task automatic queue_noise(int count);
    repeat (count) sample_queue.push_back(noise_sample());
  endtask

  // Wait until queued samples have left the FIFO and passed the rotator
  task automatic drain_samples();
    wait (sample_queue.size() == 0);
    repeat (sample_spacing + 3) @(posedge rx_clk);
    #400;
  endtask

  // Background trickle of noise samples
  bit trickle_on = 1'b0;
  int trickle_spacing = 12;

  task automatic start_trickle(int spacing);
    trickle_spacing = spacing;
    trickle_on = 1'b1;
    fork
      while (trickle_on) begin
        if (sample_queue.size() == 0) sample_queue.push_back(noise_sample());
        repeat (trickle_spacing) @(posedge rx_clk);
      end
    join_none
  endtask

  task automatic stop_trickle();
    trickle_on = 1'b0;
    drain_samples();
  endtask

  // Packet-in driver
  bit abort_send = 1'b0;
  realtime last_take_time = 0;

  realtime aligned_time = -1;

  // Raise valid just after a pkt_clk edge, so each negedge that sees ready
  // marks exactly one transfer at the next edge
  task automatic put_word(logic first, logic [31:0] data);
    if ($realtime != aligned_time) begin
      @(posedge pkt_clk);
      #0.5;
    end
    pkt_in_valid = 1'b1;
    pkt_in_first = first;
    pkt_in_data = data;
    do @(negedge pkt_clk); while (!(pkt_in_ready && pkt_in_valid) && !abort_send);
    if (abort_send) return;
    @(posedge pkt_clk);
    last_take_time = $realtime;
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

  // Packet-out sink and collector
  typedef enum int {SINK_READY, SINK_LAZY, SINK_TOGGLE} sink_mode_t;
  sink_mode_t sink_mode = SINK_READY;
  logic [32:0] out_words[$];
  int stall_violations = 0;
  int reset_violations = 0;
  logic held_valid = 1'b0;
  logic [32:0] held_word;

  always @(negedge pkt_clk) begin
    bit taken;
    bit next_ready;
    taken = pkt_out_valid && pkt_out_ready;
    if (held_valid && core_rst_n && pkt_rst_n && (!pkt_out_valid || {pkt_out_first, pkt_out_data} != held_word)) begin
      stall_violations++;
    end
    held_valid = pkt_out_valid && !pkt_out_ready;
    held_word = {pkt_out_first, pkt_out_data};
    if ((!core_rst_n || !pkt_rst_n) && (pkt_in_ready || pkt_out_valid)) reset_violations++;
    if (taken) out_words.push_back({pkt_out_first, pkt_out_data});
    case (sink_mode)
      SINK_LAZY: next_ready = pkt_out_valid && !taken;
      SINK_TOGGLE: next_ready = !pkt_out_ready;
      default: next_ready = 1'b1;
    endcase
    @(posedge pkt_clk);
    #0.5;
    pkt_out_ready = next_ready;
  end

  // Take one packet from the collector, up to timeout ns
  task automatic get_packet(output logic [31:0] words[$], input realtime timeout, output bit complete);
    realtime start = $realtime;
    logic [32:0] word;
    words = {};
    complete = 1'b0;
    while ($realtime - start < timeout) begin
      if (out_words.size() == 0) begin
        @(negedge pkt_clk);
        continue;
      end
      word = out_words.pop_front();
      if (word[32]) begin
        words = {};
      end else if (words.size() == 0) begin
        continue;
      end
      words.push_back(word[31:0]);
      if (words.size() == int'(words[0][15:0]) + 1) begin
        complete = 1'b1;
        return;
      end
    end
  endtask

  // Read a register and check the reply header
  task automatic read_register(int unit, int address, output logic [31:0] value, input realtime timeout = 20000);
    logic [31:0] words[$];
    bit complete;
    put_word(1'b1, header(TYPE_READ, unit, address, 0));
    get_packet(words, timeout, complete);
    value = complete ? words[1] : 32'hdead_beef;
    if (!complete || words[0] != header(TYPE_READ_REPLY, unit, address, 1)) begin
      check($sformatf("read reply header of unit %0d address 0x%02x", unit, address), 1'b0,
            complete ? $sformatf("got 0x%08x", words[0]) : "no reply");
    end
  endtask

  task automatic expect_register(string name, int unit, int address, logic [31:0] expected);
    logic [31:0] value;
    read_register(unit, address, value);
    check(name, value == expected, $sformatf("read 0x%08x, expected 0x%08x", value, expected));
  endtask

  task automatic get_status(output logic [31:0] words[$]);
    bit complete;
    put_word(1'b1, header(TYPE_STATUS, 0, 0, 0));
    get_packet(words, 20000, complete);
    if (!complete || words[0] != header(TYPE_STATUS_REPLY, 0, 0, 3)) begin
      check("status reply", 1'b0, "no status packet");
      words = {32'd0, 32'd0, 32'd0, 32'd0};
    end
  endtask

  // Reference with three random 5-bit sequences per tap
  logic [31:0] reference[256];

  function automatic logic [4:0] tap_of(int sequence_index, int tap, bit quadrature);
    return reference[tap][10 * sequence_index + 5 * quadrature +: 5];
  endfunction

  task automatic make_reference(logic [31:0] seed);
    noise_state = seed;
    foreach (reference[n]) begin
      reference[n] = noise() & 32'h3fff_ffff;
    end
  endtask

  task automatic load_reference();
    put_word(1'b1, header(TYPE_REFERENCE, 0, 0, 256));
    foreach (reference[n]) begin
      if (abort_send) return;
      put_word(1'b0, reference[n]);
    end
  endtask

  // One SSB for beam 0 after an arm at PERIOD_LAST - 9: ten samples ahead of the
  // window, then a PSS window holding sequence s of the reference delayed by lag
  task automatic queue_ssb(int sequence_index, int lag, logic [31:0] seed);
    noise_state = seed;
    queue_noise(10);
    for (int w = 0; w < 256; w++) begin
      int tap = (w - lag + 256) % 256;
      logic signed [11:0] value_i = 12'($signed(tap_of(sequence_index, tap, 1'b0))) * 12'sd64;
      logic signed [11:0] value_q = 12'($signed(tap_of(sequence_index, tap, 1'b1))) * 12'sd64;
      sample_queue.push_back({value_i, value_q});
    end
    queue_noise(SSS_OFFSET);
  endtask

  // Detect pass, results by beam and the pass end payload
  logic [31:0] results[8][7];
  logic [31:0] pass_end;
  int result_count;

  task automatic run_pass(logic [7:0] mask, output bit complete);
    logic [31:0] words[$];
    bit got;
    result_count = 0;
    pass_end = 32'hffff_ffff;
    complete = 1'b0;
    put_word(1'b1, header(TYPE_DETECT, 0, mask, 0));
    forever begin
      get_packet(words, 2_000_000, got);
      if (!got) return;
      if (words[0][31:28] == TYPE_RESULT && words.size() == 7) begin
        for (int n = 0; n < 7; n++) results[words[0][26:24]][n] = words[n];
        result_count++;
      end else if (words[0][31:28] == TYPE_PASS_END) begin
        pass_end = words[1];
        complete = (words[0] == header(TYPE_PASS_END, 0, 0, 1));
        return;
      end
    end
  endtask

  // ts_clk edges and the 1PPS port
  realtime ts_edge_time[$];

  always @(posedge ts_clk) ts_edge_time.push_back($realtime);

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

  // Tick of the first ts_clk edge at or after a time, counted from a base edge
  function automatic int tick_at_or_after(realtime when, realtime base);
    int steps = 0;
    while (base + steps * TS_PERIOD < when - 0.001) steps++;
    return steps;
  endfunction

  // The stamp is the time at the second or third ts_clk edge from the toggle,
  // which comes five core cycles after the header edge in an idle block
  task automatic check_stamp(string name, logic [31:0] tick, realtime header_time, realtime base,
                             realtime latest_toggle = 0);
    realtime toggle = header_time + 5 * CORE_PERIOD;
    int low;
    int high;
    low = tick_at_or_after(toggle, base) + 1;
    if (latest_toggle > toggle) toggle = latest_toggle;
    high = tick_at_or_after(toggle, base) + 2;
    check(name, tick >= low && tick <= high, $sformatf("tick %0d, expected %0d to %0d", tick, low, high));
  endtask

  // Power-on reset of every domain. The pins start high until every reset
  // synchronizer has released, because a two-state simulator applies an
  // asynchronous reset only on its falling edge.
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

  // Arm the timeline, after one noise sample if asked
  task automatic prime_and_arm(int index, bit prime = 1'b0);
    if (prime) begin
      queue_noise(1);
      drain_samples();
    end
    write_register(ROTATOR, 8'h12, index);
  endtask

  task automatic expect_quiet(string name, realtime span);
    #(span);
    check(name, out_words.size() == 0, $sformatf("%0d words left", out_words.size()));
    out_words = {};
  endtask

  task automatic finish_run();
    check("packet-out word held until taken", stall_violations == 0, $sformatf("%0d violations", stall_violations));
    check("ports closed while in reset", reset_violations == 0, $sformatf("%0d violations", reset_violations));
    check("no stray packet-out words", out_words.size() == 0, $sformatf("%0d words", out_words.size()));
  endtask

  // Case 1: register writes while each unit is idle, read back at once
  task automatic run_idle_registers();
    logic [31:0] value;
    logic [31:0] status[$];
    bit complete;

    // Check reset values
    for (int b = 0; b < 8; b++) begin
      expect_register($sformatf("rotator window start %0d reset", b), ROTATOR, 8'h08 + b, 1024 * b);
    end
    expect_register("rotator SSS offset reset", ROTATOR, 8'h10, SSS_OFFSET);
    expect_register("rotator period reset", ROTATOR, 8'h11, PERIOD_LAST);
    expect_register("rotator timeline reset", ROTATOR, 8'h12, 32'h0100_0000);
    expect_register("accumulator control reset", ACCUMULATOR, 8'h00, 32'h0003_0103);
    expect_register("accumulator flags reset", ACCUMULATOR, 8'h01, 0);
    expect_register("accumulator saturation reset", ACCUMULATOR, 8'h02, 0);
    expect_register("correlator SSS adjustment reset", CORRELATOR, 8'h00, 10);
    expect_register("correlator reference flag reset", CORRELATOR, 8'h01, 0);
    expect_register("correlator threshold reset", CORRELATOR, 8'h02, 53);

    // Write each field and read it back in the next request
    write_register(ACCUMULATOR, 8'h00, 32'hff21_fefd);
    expect_register("accumulator k, loop enable and gain", ACCUMULATOR, 8'h00, 32'h0021_0005);
    write_register(ACCUMULATOR, 8'h00, 32'h0003_0103);
    expect_register("accumulator control restored", ACCUMULATOR, 8'h00, 32'h0003_0103);
    write_register(ACCUMULATOR, 8'h02, 32'h0000_1234);
    expect_register("accumulator saturation count read-only", ACCUMULATOR, 8'h02, 0);
    write_register(CORRELATOR, 8'h00, 32'h0000_003b);
    expect_register("correlator SSS adjustment -5", CORRELATOR, 8'h00, 32'h3b);
    write_register(CORRELATOR, 8'h00, 32'hffff_ffc5);
    expect_register("correlator SSS adjustment upper bits", CORRELATOR, 8'h00, 32'h05);
    write_register(CORRELATOR, 8'h02, 32'h0000_03f0);
    expect_register("correlator threshold -16", CORRELATOR, 8'h02, 32'h3f0);
    write_register(CORRELATOR, 8'h01, 32'h1);
    expect_register("correlator reference flag read-only", CORRELATOR, 8'h01, 0);
    write_register(ROTATOR, 8'h02, 32'hffff_fc18);
    expect_register("rotator increment 2", ROTATOR, 8'h02, 32'h00ff_fc18);
    write_register(ROTATOR, 8'h0b, 3100);
    expect_register("rotator window start 3", ROTATOR, 8'h0b, 3100);
    write_register(ROTATOR, 8'h0b, 3072);
    write_register(ROTATOR, 8'h10, 600);
    expect_register("rotator SSS offset", ROTATOR, 8'h10, 600);
    write_register(ROTATOR, 8'h10, SSS_OFFSET);
    expect_register("rotator SSS offset restored", ROTATOR, 8'h10, SSS_OFFSET);
    write_register(ROTATOR, 8'h19, 5);
    expect_register("rotator phase read-only", ROTATOR, 8'h19, 0);

    // Arm before the first sample, which would otherwise open the beam 0 window
    write_register(ROTATOR, 8'h12, 100000);
    expect_register("arm write read back", ROTATOR, 8'h12, 32'h0100_0000 | 100000);

    // Advance three samples, then index and phases
    queue_noise(3);
    drain_samples();
    expect_register("index after three samples", ROTATOR, 8'h12, 32'h0100_0000 | 100003);
    expect_register("phase 2 after three samples", ROTATOR, 8'h1a, 32'h00ff_f448);
    expect_register("phase 0 after three samples", ROTATOR, 8'h18, 0);
    write_register(ROTATOR, 8'h02, 0);

    // Arm between trickled samples, read back before the next sample
    start_trickle(40);
    repeat (3) begin
      wait (sample_valid);
      @(negedge sample_valid);
    end
    repeat (4) @(posedge rx_clk);
    write_register(ROTATOR, 8'h12, PERIOD_LAST - 9);
    expect_register("arm between samples read back", ROTATOR, 8'h12, 32'h0100_0000 | (PERIOD_LAST - 9));
    trickle_on = 1'b0;
    wait (sample_queue.size() == 0);
    drain_samples();
    read_register(ROTATOR, 8'h12, value);
    check("arm write holds the index", value[24] && value[17:0] >= PERIOD_LAST - 9,
          $sformatf("read 0x%08x", value));

    // Re-arm and time the window, the count read waits for the last SSS sample
    write_register(ROTATOR, 8'h12, PERIOD_LAST - 9);
    queue_noise(10 + SSS_OFFSET + 256 - 1);
    drain_samples();
    put_word(1'b1, header(TYPE_READ, ACCUMULATOR, 8'h08, 0));
    expect_quiet("count read waits while the SSS window is open", 3000);
    queue_noise(1);
    begin
      logic [31:0] words[$];
      get_packet(words, 5000, complete);
      check("count read granted after the last SSS sample",
            complete && words[0] == header(TYPE_READ_REPLY, ACCUMULATOR, 8'h08, 1) && words[1] == 1,
            complete ? $sformatf("read 0x%08x", words[1]) : "no reply");
    end
    drain_samples();
    expect_register("beam 0 valid after its SSB", ACCUMULATOR, 8'h01, 32'h01);

    // Check that only a change of k clears
    write_register(ACCUMULATOR, 8'h00, 32'h0005_0103);
    expect_register("gain change keeps the count", ACCUMULATOR, 8'h08, 1);
    expect_register("gain change read back", ACCUMULATOR, 8'h00, 32'h0005_0103);
    write_register(ACCUMULATOR, 8'h00, 32'h0005_0104);
    expect_register("change of k clears the count", ACCUMULATOR, 8'h08, 0);
    expect_register("change of k clears the flags", ACCUMULATOR, 8'h01, 0);

    // Clear command by mask
    write_register(ROTATOR, 8'h12, PERIOD_LAST - 9);
    queue_noise(10 + SSS_OFFSET + 256);
    drain_samples();
    expect_register("second SSB counted", ACCUMULATOR, 8'h08, 1);
    write_register(ACCUMULATOR, 8'h01, 32'hfe);
    expect_register("clear of other beams keeps the count", ACCUMULATOR, 8'h08, 1);
    expect_register("clear of other beams keeps the flag", ACCUMULATOR, 8'h01, 32'h01);
    write_register(ACCUMULATOR, 8'h01, 32'h01);
    expect_register("clear command clears the count", ACCUMULATOR, 8'h08, 0);
    expect_register("clear command clears the flag", ACCUMULATOR, 8'h01, 0);

    get_status(status);
    check("no packet errors", status[3][15:0] == 0, $sformatf("error count %0d", status[3][15:0]));
    check("no sample drops", status[1][15:0] == 0, $sformatf("drop count %0d", status[1][15:0]));
  endtask

  // Check the words of a result for a beam whose flag is clear. Word 1 is 0
  // there, time valid included, so only the second shows the 1PPS edge.
  task automatic check_empty_result(string name, int beam, logic [23:0] increment, logic [31:0] second,
                                    realtime header_time, realtime base,
                                    realtime latest_toggle = 0);
    check({name, " header"}, results[beam][0] == header(TYPE_RESULT, beam, 0, 6),
          $sformatf("0x%08x", results[beam][0]));
    check({name, " word 1 all zero"}, results[beam][1] == 0,
          $sformatf("0x%08x", results[beam][1]));
    check({name, " words 2 and 3"}, results[beam][2] == 0 && results[beam][3] == 0,
          $sformatf("0x%08x 0x%08x", results[beam][2], results[beam][3]));
    check({name, " frequency offset"}, results[beam][4] == {8'd0, increment}, $sformatf("0x%08x", results[beam][4]));
    check({name, " second"}, results[beam][5] == second, $sformatf("0x%08x", results[beam][5]));
    check_stamp({name, " tick"}, results[beam][6], header_time, base, latest_toggle);
  endtask

  // Case 2: packet port timing
  task automatic run_packet_port();
    logic [31:0] words[$];
    logic [31:0] status[$];
    bit complete;

    // Single-beat packets followed by idle
    put_word(1'b1, header(TYPE_READ, CORRELATOR, 8'h02, 0));
    get_packet(words, 5000, complete);
    check("single-beat read answered", complete && words[1] == 53, "");
    expect_quiet("single-beat read answered once", 3000);
    put_word(1'b1, header(TYPE_STATUS, 0, 0, 0));
    get_packet(words, 5000, complete);
    check("single-beat status answered", complete && words[0] == header(TYPE_STATUS_REPLY, 0, 0, 3), "");
    check("status lanes", complete && words[2][23:20] == LANES, $sformatf("0x%08x", words[2]));
    expect_quiet("single-beat status answered once", 3000);
    put_word(1'b1, header(TYPE_DETECT, 0, 8'h05, 0));
    get_packet(words, 20000, complete);
    check("refused pass end", complete && words[0] == header(TYPE_PASS_END, 0, 0, 1) && words[1] == 32'h105,
          complete ? $sformatf("0x%08x", words[1]) : "none");
    expect_quiet("refused pass ends once", 3000);
    get_status(status);
    check("one refused pass counted", status[3][31:16] == 1, $sformatf("%0d", status[3][31:16]));
    check("no packet errors after single beats", status[3][15:0] == 0, $sformatf("%0d", status[3][15:0]));

    // Set up a pass over two beams with clear flags
    make_reference(32'h0bad_cafe);
    load_reference();
    write_register(ROTATOR, 8'h02, 32'h0012_3456);
    write_register(ROTATOR, 8'h00, 32'h0000_0100);
    expect_register("reference loaded", CORRELATOR, 8'h01, 1);
    pulse_pps(32'h1234_5678);

    for (int mode = 0; mode < 3; mode++) begin
      string label;
      realtime header_time;
      sink_mode = sink_mode_t'(mode);
      label = mode == 0 ? "ready" : mode == 1 ? "lazy sink" : "toggling sink";
      #(200 + 130 * mode);
      run_pass(8'h05, complete);
      header_time = last_take_time;
      check({label, " pass end"}, complete && pass_end == 32'h05 && result_count == 2,
            $sformatf("pass end 0x%08x, %0d results", pass_end, result_count));
      check_empty_result({label, " beam 0"}, 0, 24'h000100, 32'h1234_5678, header_time, pps_edge_time);
      check_empty_result({label, " beam 2"}, 2, 24'h123456, 32'h1234_5678, header_time, pps_edge_time);
      expect_quiet({label, " nothing after the pass end"}, 2000);
    end
    sink_mode = SINK_READY;
  endtask

  bit reads_on = 1'b0;
  bit reads_done = 1'b0;

  // Case 3: one reset pin alone in mid-traffic, first request as soon as ready
  task automatic run_reset(string pin);
    logic [31:0] value;
    logic [31:0] status[$];
    logic [31:0] words[$];
    bit complete;
    longint offered_before;
    longint dropped;
    int drops_before;
    realtime release_time;

    // Non-reset settings, a pass with a stamp, then traffic
    write_register(CORRELATOR, 8'h02, 32'h3f0);
    write_register(ACCUMULATOR, 8'h00, 32'h0007_0105);
    make_reference(32'h5eed_0001);
    load_reference();
    if (pin == "rx") begin
      prime_and_arm(PERIOD_LAST - 9);
      queue_ssb(1, 20, 32'h0000_0077);
      drain_samples();
      expect_register("beam 0 valid before the reset", ACCUMULATOR, 8'h01, 32'h01);
    end else begin
      prime_and_arm(100000);
    end
    pulse_pps(32'habcd_0001);
    run_pass(8'h02, complete);
    check("stamp second before the reset", complete && results[1][5] == 32'habcd_0001,
          $sformatf("flags 0x%08x second 0x%08x", results[1][1], results[1][5]));
    get_status(status);
    drops_before = status[1][15:0];
    start_trickle(12);

    // Reference load in flight when the pin falls, or reads for the other pins
    abort_send = 1'b0;
    reads_on = 1'b1;
    reads_done = 1'b0;
    fork
      if (pin == "core" || pin == "pkt") begin
        load_reference();
      end else begin
        while (reads_on) begin
          read_register(CORRELATOR, 8'h02, value);
          check("read in the traffic", value == 32'h3f0, $sformatf("0x%08x", value));
        end
        reads_done = 1'b1;
      end
    join_none
    repeat (100) @(posedge pkt_clk);
    #2;
    offered_before = rx_offered;
    if (pin == "rx") begin
      trickle_on = 1'b0;
      sample_queue = {};
      offer_every_cycle = 1'b1;
    end
    case (pin)
      "core": core_rst_n = 1'b0;
      "pkt": pkt_rst_n = 1'b0;
      "rx": rx_rst_n = 1'b0;
      default: ts_rst_n = 1'b0;
    endcase
    if (pin == "core" || pin == "pkt") begin
      abort_send = 1'b1;
      #20;
      abort_send = 1'b0;
    end
    reads_on = 1'b0;
    if (pin == "rx" || pin == "ts") wait (reads_done);
    #1000;

    // Release, with the next request held ready
    if (pin == "core" || pin == "pkt") begin
      pkt_in_valid = 1'b1;
      pkt_in_first = 1'b1;
      pkt_in_data = header(TYPE_READ, CORRELATOR, 8'h02, 0);
      if (pin == "core") core_rst_n = 1'b1; else pkt_rst_n = 1'b1;
      release_time = $realtime;
      do @(negedge pkt_clk); while (!pkt_in_ready);
      check("first word taken in the first ready cycle", pkt_in_valid && pkt_in_ready, "");
      @(posedge pkt_clk);
      #0.5;
      pkt_in_valid = 1'b0;
      get_packet(words, 5000, complete);
      check("first request after the reset answered", complete && words[0] == header(TYPE_READ_REPLY, CORRELATOR, 2, 1), "");
      check("threshold after the reset", complete && words[1] == (pin == "core" ? 53 : 32'h3f0),
            complete ? $sformatf("0x%08x", words[1]) : "none");
      check("ready back within 1 us", $realtime - release_time < 1000,
            $sformatf("%0.2f ns", $realtime - release_time));
      #3000;
      stop_trickle();
      expect_register("partial load leaves the reference flag clear", CORRELATOR, 8'h01, 0);

      // After a core reset the samples open the beam 0 window at index 0, so run past its SSS window
      if (pin == "core") begin
        queue_noise(810);
        drain_samples();
      end
      expect_register("accumulator control after the reset", ACCUMULATOR, 8'h00,
                      pin == "core" ? 32'h0003_0103 : 32'h0007_0105);
      read_register(ROTATOR, 8'h12, value);
      if (pin == "core") begin
        check("timeline armed from index 0 after core reset", value[25:24] == 2'b01 && value[17:0] >= 810
              && value[17:0] < 1022, $sformatf("0x%08x", value));
      end else begin
        check("timeline still armed after pkt reset", value[25:24] == 2'b01 && value[17:0] > 100000,
              $sformatf("0x%08x", value));
      end
      get_status(status);
      dropped = status[1][15:0] - drops_before;
      if (pin == "core") begin
        check("samples counted as dropped in core reset", dropped >= 2 && dropped <= 4, $sformatf("%0d", dropped));
      end else begin
        check("no samples dropped in pkt reset", dropped == 0, $sformatf("%0d", dropped));
      end
      check("no packet errors after the reset", status[3][15:0] == 0, $sformatf("%0d", status[3][15:0]));
      load_reference();
      expect_register("complete load after the reset", CORRELATOR, 8'h01, 1);
    end else if (pin == "rx") begin
      // The sample in the first cycle after the synchronizer releases is taken
      rx_rst_n = 1'b1;
      repeat (2) @(posedge rx_clk);
      #2;
      dropped = rx_offered - offered_before;
      @(posedge rx_clk);
      #2;
      offer_every_cycle = 1'b0;
      sample_valid = 1'b0;
      drain_samples();
      get_status(status);
      check("samples dropped in rx reset counted", status[1][15:0] - drops_before == dropped,
            $sformatf("%0d counted, %0d offered", status[1][15:0] - drops_before, dropped));
      expect_register("threshold kept", CORRELATOR, 8'h02, 32'h3f0);
      expect_register("rx reset clears the flags", ACCUMULATOR, 8'h01, 0);
      expect_register("rx reset clears the count", ACCUMULATOR, 8'h08, 0);
      read_register(ROTATOR, 8'h12, value);
      check("rx reset disarms and sets timing lost", value[25:24] == 2'b10, $sformatf("0x%08x", value));
      write_register(ROTATOR, 8'h12, 100000);
      queue_noise(4);
      drain_samples();
      expect_register("timeline runs after rearm", ROTATOR, 8'h12, 32'h0100_0000 | 100004);
    end else begin
      // Detect header taken right after the ts synchronizer releases
      realtime rise_time;
      realtime first_edge;
      ts_rst_n = 1'b1;
      rise_time = $realtime;
      ts_edge_time = {};
      wait (ts_edge_time.size() == 2);
      @(posedge pkt_clk);
      #0.5;
      first_edge = ts_edge_time[0];
      run_pass(8'h01, complete);
      check("pass after ts reset", complete && result_count == 1, "");
      check_empty_result("after ts reset beam 0", 0, 24'd0, 32'd0, last_take_time, first_edge,
                         first_edge + 2 * TS_PERIOD + 3 * CORE_PERIOD);
      pulse_pps(32'habcd_0002);
      #500;
      run_pass(8'h01, complete);
      check("second loaded at the next 1PPS", complete && results[0][5] == 32'habcd_0002,
            $sformatf("0x%08x 0x%08x", results[0][1], results[0][5]));

      // A release while gps_pps is high makes no edge
      gps_pps = 1'b1;
      @(posedge ts_clk);
      #3;
      ts_rst_n = 1'b0;
      #500;
      ts_rst_n = 1'b1;
      #2000;
      run_pass(8'h01, complete);
      check("release with 1PPS high makes no edge", complete && results[0][5] == 0,
            $sformatf("0x%08x 0x%08x", results[0][1], results[0][5]));
      gps_pps = 1'b0;
      stop_trickle();
      expect_register("threshold kept", CORRELATOR, 8'h02, 32'h3f0);
      get_status(status);
      check("no drops in ts reset", status[1][15:0] == drops_before, $sformatf("%0d", status[1][15:0]));
    end
  endtask

  // Case 4a: back-to-back words with changing data through every queue entry
  task automatic run_queue();
    logic [31:0] pattern[8];
    for (int round = 0; round < 3; round++) begin
      foreach (pattern[b]) pattern[b] = noise() & 32'h00ff_ffff;
      foreach (pattern[b]) begin
        put_word(1'b1, header(TYPE_WRITE, ROTATOR, b, 1));
        put_word(1'b0, pattern[b]);
      end
      foreach (pattern[b]) begin
        put_word(1'b1, header(TYPE_READ, ROTATOR, b, 0));
      end
      foreach (pattern[b]) begin
        logic [31:0] words[$];
        bit complete;
        get_packet(words, 10000, complete);
        check($sformatf("round %0d increment %0d", round, b),
              complete && words[0] == header(TYPE_READ_REPLY, ROTATOR, b, 1) && words[1] == pattern[b],
              complete ? $sformatf("0x%08x 0x%08x, expected 0x%08x", words[0], words[1], pattern[b]) : "no reply");
      end
      // Interleave each write with its read
      foreach (pattern[b]) begin
        pattern[b] = noise() & 32'h3ff;
        write_register(CORRELATOR, 8'h02, pattern[b]);
        put_word(1'b1, header(TYPE_READ, CORRELATOR, 8'h02, 0));
      end
      foreach (pattern[b]) begin
        logic [31:0] words[$];
        bit complete;
        get_packet(words, 10000, complete);
        check($sformatf("round %0d threshold %0d", round, b), complete && words[1] == pattern[b],
              complete ? $sformatf("0x%08x, expected 0x%08x", words[1], pattern[b]) : "no reply");
      end
    end
    begin
      logic [31:0] status[$];
      get_status(status);
      check("no packet errors in the queue run", status[3][15:0] == 0, $sformatf("%0d", status[3][15:0]));
    end
  endtask

  // Case 4b: PSS timing from a known buffer, before and after a core reset in mid-pass
  task automatic run_pass_reset();
    bit complete;
    logic [31:0] first_result[7];
    make_reference(32'hfeed_0042);
    load_reference();

    // Beam 1 buffer with lag 37 on sequence 1 (window moved to index 0)
    write_register(ROTATOR, 8'h08, 4096);
    write_register(ROTATOR, 8'h09, 0);
    prime_and_arm(PERIOD_LAST - 9);
    queue_ssb(1, 37, 32'h0000_1111);
    drain_samples();
    expect_register("beam 1 valid", ACCUMULATOR, 8'h01, 32'h02);
    run_pass(8'h02, complete);
    check("beam 1 pass", complete && result_count == 1, "");
    check("beam 1 tau and N_ID2", results[1][1][21:16] == 37 && results[1][1][11:10] == 1,
          $sformatf("word 1 0x%08x", results[1][1]));
    check("beam 1 detected and valid", results[1][1][25:24] == 2'b11, $sformatf("word 1 0x%08x", results[1][1]));

    // Core reset while the next pass works on beam 1
    put_word(1'b1, header(TYPE_DETECT, 0, 8'h02, 0));
    #20000;
    core_rst_n = 1'b0;
    #1000;
    core_rst_n = 1'b1;
    wait (pkt_in_ready);
    #1000;
    out_words = {};

    // Beam 0 buffer with lag 20 on sequence 2, beam 1 keeps its old data
    load_reference();
    prime_and_arm(PERIOD_LAST - 9, 1'b0);
    queue_ssb(2, 20, 32'h0000_2222);
    drain_samples();
    expect_register("beam 0 valid after the reset", ACCUMULATOR, 8'h01, 32'h01);
    run_pass(8'h01, complete);
    check("pass after the core reset", complete && result_count == 1, "");
    check("beam 0 tau and N_ID2 after the reset", results[0][1][21:16] == 20 && results[0][1][11:10] == 2,
          $sformatf("word 1 0x%08x", results[0][1]));
    check("beam 0 detected after the reset", results[0][1][25:24] == 2'b11, $sformatf("word 1 0x%08x", results[0][1]));
    for (int n = 1; n < 5; n++) first_result[n] = results[0][n];

    // Replay the same buffer and compare
    prime_and_arm(PERIOD_LAST - 9);
    write_register(ACCUMULATOR, 8'h01, 32'hff);
    write_register(ROTATOR, 8'h12, PERIOD_LAST - 9);
    queue_ssb(2, 20, 32'h0000_2222);
    drain_samples();
    run_pass(8'h01, complete);
    check("replayed buffer gives the same result",
          complete && results[0][1] == first_result[1] && results[0][2] == first_result[2]
          && results[0][3] == first_result[3],
          $sformatf("0x%08x 0x%08x 0x%08x", results[0][1], results[0][2], results[0][3]));
  endtask

  // Run selection
  string tests[$] = '{"idle_registers", "packet_port", "core_reset", "pkt_reset", "rx_reset", "ts_reset",
                      "queue", "pass_reset"};

  initial begin
    string selected;
    if (!$value$plusargs("test=%s", selected)) selected = "idle_registers";
    run_name = selected;
    noise_state = 32'h1234_5678 ^ 32'(pkt_phase);
    $display("run %s, pkt_clk lag %0.3f ns, phase %0d", selected, pkt_lag, pkt_phase);
    reset_all();
    case (selected)
      "idle_registers": run_idle_registers();
      "packet_port": run_packet_port();
      "core_reset": run_reset("core");
      "pkt_reset": run_reset("pkt");
      "rx_reset": run_reset("rx");
      "ts_reset": run_reset("ts");
      "queue": run_queue();
      "pass_reset": run_pass_reset();
      default: check("known run name", 1'b0, selected);
    endcase
    #1000;
    finish_run();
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
