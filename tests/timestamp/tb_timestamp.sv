// Time stamp unit bench

`timescale 1ns / 1ps

module tb_timestamp;

  localparam int HOLDOVER_TICK = 10_000_000;
  localparam int LAST_TICK = (1 << 24) - 1;

  // Clocks and resets
  logic ts_clk = 1'b0;
  logic clk = 1'b0;
  logic core_clock_on = 1'b1;
  logic ts_clock_on = 1'b1;
  logic ts_rst_raw_n = 1'b0;
  logic core_rst_raw_n = 1'b0;
  logic ts_rst_n;
  logic rst_n;

  // Time port and snapshot
  logic [31:0] gps_time = 32'd0;
  logic        gps_pps = 1'b1;
  logic        snapshot_request = 1'b0;
  logic        stamp_valid;
  logic [31:0] stamp_second;
  logic [23:0] stamp_tick;
  logic        stamp_time_valid;
  logic        stamp_holdover;

  // Reference model of the time, advanced on ts_clk
  int          model_tick = 0;
  logic [31:0] model_second = 32'd0;
  logic        model_time_valid = 1'b0;
  logic        model_pps_port = 1'b1;
  logic        model_pps_previous = 1'b1;
  logic [31:0] model_time_port = 32'd0;

  // ts_clk edges, numbered from 1, and the model's tick just after each of the last 64
  localparam int HISTORY = 64;
  localparam longint TS_FIRST_EDGE_PS = 50_000;
  localparam longint TS_PERIOD_PS = 100_000;
  longint ts_edge_count = 0;
  int tick_history[HISTORY];

  // Snapshot latency as the interface gives it. The stamp is the time at edge STAMP_EDGE from the request toggle,
  // or at the next edge only when the toggle leads the first edge by LATE_WINDOW_PS or less.
  localparam int STAMP_EDGE = 2;
  localparam longint LATE_WINDOW_PS = 9_500;

  int passed = 0;
  int failed = 0;
  int stamp_latency = 0;

  // A stopped ts_clk stays low, and its edges stay on their grid when it starts again
  always #50 if (ts_clock_on || ts_clk) ts_clk = ~ts_clk;

  always @(negedge ts_clk) begin
    ts_edge_count++;
    tick_history[ts_edge_count % HISTORY] = model_tick;
  end

  always begin
    if (!core_clock_on) begin
      @(posedge core_clock_on);
    end
    #4.34;
    clk = ~clk;
  end

  ssb_reset_sync u_ts_reset_sync (
    .clk      (ts_clk),
    .rst_n_in (ts_rst_raw_n),
    .test_mode(1'b0),
    .rst_n_out(ts_rst_n)
  );

  ssb_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (core_rst_raw_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  ssb_timestamp u_timestamp (
    .ts_clk          (ts_clk),
    .ts_rst_n        (ts_rst_n),
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_raw_n  (core_rst_raw_n),
    .test_mode       (1'b0),
    .gps_time        (gps_time),
    .gps_pps         (gps_pps),
    .snapshot_request(snapshot_request),
    .stamp_valid     (stamp_valid),
    .stamp_second    (stamp_second),
    .stamp_tick      (stamp_tick),
    .stamp_time_valid(stamp_time_valid),
    .stamp_holdover  (stamp_holdover)
  );

  // Follow the time as the interface describes it
  always @(posedge ts_clk or negedge ts_rst_n) begin
    if (!ts_rst_n) begin
      model_tick         <= 0;
      model_second       <= 32'd0;
      model_time_valid   <= 1'b0;
      model_pps_port     <= 1'b1;
      model_pps_previous <= 1'b1;
      model_time_port    <= 32'd0;
    end else begin
      model_pps_port     <= gps_pps;
      model_time_port    <= gps_time;
      model_pps_previous <= model_pps_port;
      if (model_pps_port && !model_pps_previous) begin
        model_tick       <= 0;
        model_second     <= model_time_port;
        model_time_valid <= 1'b1;
      end else if (model_tick != LAST_TICK) begin
        model_tick <= model_tick + 1;
      end
    end
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t ns", name, $time);
    end
  endtask

  task automatic ts_cycles(input int count);
    repeat (count) @(posedge ts_clk);
  endtask

  // Run ts_clk alone for a long wait; the core side holds meanwhile
  task automatic wait_ticks(input int count);
    core_clock_on = 1'b0;
    ts_cycles(count);
    core_clock_on = 1'b1;
    ts_cycles(2);
  endtask

  // First ts_clk edge at or after a time
  function automatic longint ts_edge_from(input longint at_ps);
    if (at_ps <= TS_FIRST_EDGE_PS) return 1;
    return (at_ps - TS_FIRST_EDGE_PS + TS_PERIOD_PS - 1) / TS_PERIOD_PS + 1;
  endfunction

  function automatic longint ts_edge_ps(input longint index);
    return TS_FIRST_EDGE_PS + (index - 1) * TS_PERIOD_PS;
  endfunction

  // The tick count holds the time of each port edge from the next edge on
  function automatic int port_tick(input longint index);
    return tick_history[(index + 1) % HISTORY];
  endfunction

  // Check a stamp against the model at the edge that the request toggle gives
  task automatic check_stamp(input string name, input logic [31:0] second, input logic time_valid,
                             input longint toggle_ps, input int tick_request);
    int waited;
    int expected;
    longint first_edge;
    longint lead_ps;
    longint stamped;
    longint early_edges;
    logic held;
    logic arrived;
    logic [31:0] seen_second;
    logic [23:0] seen_tick;
    logic seen_time_valid;
    logic seen_holdover;
    waited = 1;
    while (!stamp_valid && waited < 400) begin
      @(posedge clk);
      waited++;
    end

    // Pick the edge: the usual one, else the next one inside the late window
    first_edge = ts_edge_from(toggle_ps);
    lead_ps = ts_edge_ps(first_edge) - toggle_ps;
    stamped = first_edge + STAMP_EDGE - 1;
    if (lead_ps <= LATE_WINDOW_PS && stamped + 2 <= ts_edge_count && int'(stamp_tick) == port_tick(stamped + 1))
      stamped++;
    held = stamped + 1 <= ts_edge_count && ts_edge_count - (stamped + 1) < HISTORY;
    arrived = stamp_valid;
    seen_second = stamp_second;
    seen_tick = stamp_tick;
    seen_time_valid = stamp_time_valid;
    seen_holdover = stamp_holdover;

    // Let the model reach the stamped edge when the stamp came before it, so that the expected tick is the model's
    early_edges = stamped + 1 - ts_edge_count;
    for (int step = 0; step < 4 * STAMP_EDGE && ts_edge_count < stamped + 1; step++) begin
      #(TS_PERIOD_PS * 1ps);
    end
    expected = port_tick(stamped);

    check({name, ": stamp arrives"}, arrived);
    check({name, ": second"}, seen_second == second);
    check({name, ": time valid"}, seen_time_valid == time_valid);
    check({name, ": model holds the stamped edge"}, held);
    check({name, ": tick at the stamped edge"}, int'(seen_tick) == expected);
    check({name, ": holdover"}, seen_holdover == (int'(seen_tick) >= HOLDOVER_TICK));
    if (ts_edge_count < stamped + 1)
      $display("%-34s second %0d tick %0d valid %0b holdover %0b (edge %0d from the toggle, %0.2f ns ahead of the first, ts_clk stopped before that edge, no expected tick)",
               name, seen_second, seen_tick, seen_time_valid, seen_holdover, stamped - first_edge + 1, lead_ps / 1000.0);
    else if (early_edges > 0)
      $display("%-34s second %0d tick %0d valid %0b holdover %0b (edge %0d from the toggle, %0.2f ns ahead of the first, stamp came %0d edges before it, expected tick %0d)",
               name, seen_second, seen_tick, seen_time_valid, seen_holdover, stamped - first_edge + 1,
               lead_ps / 1000.0, early_edges, expected);
    else
      $display("%-34s second %0d tick %0d valid %0b holdover %0b (edge %0d from the toggle, %0.2f ns ahead of the first, expected tick %0d)",
               name, seen_second, seen_tick, seen_time_valid, seen_holdover, stamped - first_edge + 1,
               lead_ps / 1000.0, expected);
    stamp_latency = int'(seen_tick) - tick_request;
  endtask

  // Read the time into a real first, since Verilator truncates $realtime to whole ns inside an expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // Request a stamp. The core side takes the request on the next core_clk edge and toggles on the one after.
  task automatic request_stamp(output int tick_request);
    @(negedge clk);
    tick_request = model_tick;
    snapshot_request = 1'b1;
    @(negedge clk);
    snapshot_request = 1'b0;
    @(posedge clk);
  endtask

  // Request a stamp just after a ts_clk edge and check it
  task automatic snapshot(input string name, input logic [31:0] second, input logic time_valid);
    int tick_request;
    @(posedge ts_clk);
    request_stamp(tick_request);
    check_stamp(name, second, time_valid, now_ps(), tick_request);
  endtask

  // Request a stamp whose toggle falls on a rising ts_clk edge. core_clk is stopped with the request raised and
  // restarted so that its second rising edge meets the next rising ts_clk edge.
  task automatic snapshot_on_ts_edge(input string name, input logic [31:0] second, input logic time_valid);
    int tick_request;
    core_clock_on = 1'b0;
    ts_cycles(1);
    @(negedge ts_clk);
    tick_request = model_tick;
    snapshot_request = 1'b1;
    if (clk) begin
      #(50.0 - 17.36);
    end else begin
      #(50.0 - 13.02);
    end
    core_clock_on = 1'b1;
    @(posedge clk);
    @(negedge clk);
    snapshot_request = 1'b0;
    @(posedge clk);
    check({name, ": toggle on a ts_clk edge"}, now_ps() == ts_edge_ps(ts_edge_from(now_ps())));
    check_stamp(name, second, time_valid, now_ps(), tick_request);
  endtask

  // Request a stamp that lands on exactly the given tick, using the latency
  // of the last stamp, since a request made just after a ts_clk edge is
  // always taken the same number of edges later
  task automatic snapshot_at(input string name, input int tick, input logic [31:0] second, input logic time_valid);
    int latency;
    latency = stamp_latency;
    wait_ticks(tick - latency - model_tick - 10);
    while (model_tick < tick - latency - 2) begin
      @(posedge ts_clk);
    end
    snapshot(name, second, time_valid);
    check({name, ": lands on the aimed tick"}, int'(stamp_tick) == tick);
  endtask

  // Raise 1PPS so that the count reaches the given tick just before the edge
  task automatic pps_at(input int tick, input logic [31:0] second);
    @(negedge ts_clk);
    gps_pps = 1'b0;
    gps_time = second;
    core_clock_on = 1'b0;
    while (model_tick < tick - 2) begin
      @(negedge ts_clk);
    end
    core_clock_on = 1'b1;
    @(negedge ts_clk);
    gps_pps = 1'b1;
    ts_cycles(3);
  endtask

  // Core reset with ts_clk running, then one stamp. Both toggles then stand at 1, so a core side that opens its link
  // before the time side's link reset takes the old acknowledgement as the answer to its next request.
  task automatic stamp_after_core_reset(input string name, input logic [31:0] second);
    ts_cycles(1);
    expect_stamp = 1'b0;
    core_rst_raw_n = 1'b0;
    #30;
    core_rst_raw_n = 1'b1;
    ts_cycles(40);
    expect_stamp = 1'b1;
    snapshot(name, second, 1'b1);
  endtask

  // Check that a stamp arrives and holds the time of an edge between the request and its arrival
  task automatic check_fresh_stamp(input string name, input logic [31:0] second, input int tick_request,
                                   input int most_cycles);
    int waited;
    waited = 1;
    while (!stamp_valid && waited < most_cycles) begin
      @(posedge clk);
      waited++;
    end
    check({name, ": stamp arrives"}, stamp_valid);
    check({name, ": second"}, stamp_second == second);
    check({name, ": time valid"}, stamp_time_valid);
    check({name, ": not older than the request"}, int'(stamp_tick) >= tick_request);
    check({name, ": not newer than its arrival"}, int'(stamp_tick) <= model_tick);
    check({name, ": holdover"}, !stamp_holdover);
    $display("%-34s second %0d tick %0d valid %0b holdover %0b (%0d core_clk cycles after the request, tick %0d at the request, %0d now)",
             name, stamp_second, stamp_tick, stamp_time_valid, stamp_holdover, waited, tick_request, model_tick);
  endtask

  // Count stamps that nobody asked for
  int stray_stamps = 0;
  logic expect_stamp = 1'b0;

  always @(posedge clk) begin
    if (stamp_valid && !expect_stamp) begin
      stray_stamps++;
    end
  end

  initial begin
    $display("time stamp bench: reset release during 1PPS, holdover, saturation, resets in flight");

    // Release both resets while 1PPS is high
    expect_stamp = 1'b1;
    ts_cycles(4);
    core_rst_raw_n = 1'b1;
    ts_rst_raw_n = 1'b1;
    ts_cycles(30);
    snapshot("release during 1PPS", 32'd0, 1'b0);
    ts_cycles(200);
    gps_pps = 1'b0;
    ts_cycles(20);
    snapshot("1PPS low, no edge yet", 32'd0, 1'b0);

    // First true edge
    pps_at(100, 32'd1000);
    ts_cycles(100);
    snapshot("first edge", 32'd1000, 1'b1);

    // Regular second: the count reaches 9,999,999 and the next edge comes
    // 10,000,000 cycles after the last, so holdover stays clear
    snapshot_at("last tick of a regular second", HOLDOVER_TICK - 1, 32'd1000, 1'b1);
    check("last tick of a regular second: no holdover", !stamp_holdover);
    pps_at(HOLDOVER_TICK - 1, 32'd1001);
    ts_cycles(20);
    snapshot("regular second", 32'd1001, 1'b1);

    // Withhold 1PPS past the holdover tick and past saturation
    snapshot_at("holdover tick", HOLDOVER_TICK, 32'd1001, 1'b1);
    check("holdover tick: holdover", stamp_holdover);
    snapshot("holdover entered", 32'd1001, 1'b1);
    snapshot_at("tick before saturation", LAST_TICK - 1, 32'd1001, 1'b1);
    snapshot_at("saturation tick", LAST_TICK, 32'd1001, 1'b1);
    snapshot("count saturated", 32'd1001, 1'b1);
    check("count saturated: holdover", stamp_holdover);
    wait_ticks(300_000);
    snapshot("count still saturated", 32'd1001, 1'b1);

    // 1PPS returns
    pps_at(0, 32'd2000);
    ts_cycles(50);
    snapshot("edge after holdover", 32'd2000, 1'b1);

    // ts reset with a snapshot in flight, released while 1PPS is high
    @(negedge clk);
    snapshot_request = 1'b1;
    @(negedge clk);
    snapshot_request = 1'b0;
    @(negedge ts_clk);
    ts_rst_raw_n = 1'b0;
    ts_cycles(5);
    ts_rst_raw_n = 1'b1;
    while (!stamp_valid) begin
      @(posedge clk);
    end
    check("stamp in flight: after ts reset, second", stamp_second == 32'd0);
    check("stamp in flight: after ts reset, time valid", stamp_time_valid == 1'b0);
    check("stamp in flight: after ts reset, tick", int'(stamp_tick) <= model_tick);
    $display("%-34s second %0d tick %0d valid %0b", "stamp in flight across ts reset", stamp_second, stamp_tick,
             stamp_time_valid);
    ts_cycles(10);
    snapshot("after ts reset, 1PPS high", 32'd0, 1'b0);
    gps_pps = 1'b0;
    pps_at(500, 32'd3000);
    ts_cycles(10);
    snapshot("first edge after ts reset", 32'd3000, 1'b1);

    // Core reset with a snapshot in flight: no stamp after it, then a new one
    @(negedge clk);
    snapshot_request = 1'b1;
    @(negedge clk);
    snapshot_request = 1'b0;
    expect_stamp = 1'b0;
    core_rst_raw_n = 1'b0;
    #30;
    core_rst_raw_n = 1'b1;
    ts_cycles(40);
    check("no stamp after core reset", stray_stamps == 0);
    check("stamp registers cleared by core reset", stamp_second == 32'd0 && stamp_time_valid == 1'b0);
    expect_stamp = 1'b1;
    snapshot("after core reset", 32'd3000, 1'b1);

    // Short core reset pulse
    ts_cycles(1);
    expect_stamp = 1'b0;
    core_rst_raw_n = 1'b0;
    #2;
    core_rst_raw_n = 1'b1;
    ts_cycles(40);
    check("no stamp after short core reset", stray_stamps == 0);
    expect_stamp = 1'b1;
    snapshot("after short core reset", 32'd3000, 1'b1);

    // Request toggle on a ts_clk edge, inside the late window
    snapshot_on_ts_edge("toggle on a ts_clk edge", 32'd3000, 1'b1);

    // Core reset asserted and released while core_clk is stopped for 1 us
    if ($test$plusargs("core_reset_clock_stopped")) begin
      $display("core reset with core_clk stopped: a stamp must follow once core_clk runs again");
      ts_cycles(1);
      expect_stamp = 1'b0;
      core_clock_on = 1'b0;
      core_rst_raw_n = 1'b0;
      ts_cycles(3);
      core_rst_raw_n = 1'b1;
      ts_cycles(10);
      core_clock_on = 1'b1;
      ts_cycles(40);
      check("no stamp after core reset without core_clk", stray_stamps == 0);
      expect_stamp = 1'b1;
      snapshot("after core reset without core_clk", 32'd3000, 1'b1);
    end

    // Request 4 core_clk cycles after a 2 ns core reset pulse, before the time side has been through its link reset.
    // Sextans-SSB interface, Resets, rules this out, since a detect pass must wait for a full reference load.
    if ($test$plusargs("core_reset_short_request")) begin
      int tick_request;
      $display("request right after a short core reset: the stamp must be the time at the request's edge");
      stamp_after_core_reset("before short core reset", 32'd3000);
      ts_cycles(1);
      expect_stamp = 1'b0;
      core_rst_raw_n = 1'b0;
      #2;
      core_rst_raw_n = 1'b1;
      repeat (4) @(posedge clk);
      check("no stamp before the request", stray_stamps == 0);
      expect_stamp = 1'b1;
      request_stamp(tick_request);
      check_stamp("request after short core reset", 32'd3000, 1'b1, now_ps(), tick_request);
      check("request after short core reset: not older than the request", int'(stamp_tick) >= tick_request);
    end

    // Core reset inside a ts_clk stop, then a request on the first ts_clk edge. Sextans-SSB interface, Resets, rules
    // this out, since ts_clk must run for 300 ns after core_rst_n falls. Stopping ts_clk leaves the edge count behind
    // the edge grid that check_stamp uses, so this case comes last.
    if ($test$plusargs("core_reset_time_clock_stopped")) begin
      int tick_request;
      $display("core reset with ts_clk stopped: the stamp after it must be fresh and must arrive");
      stamp_after_core_reset("before core reset without ts_clk", 32'd3000);
      @(posedge ts_clk);
      expect_stamp = 1'b0;
      ts_clock_on = 1'b0;
      @(negedge ts_clk);
      #20;
      core_rst_raw_n = 1'b0;
      #100;
      core_rst_raw_n = 1'b1;
      #200;
      ts_clock_on = 1'b1;
      @(posedge ts_clk);
      check("no stamp while ts_clk is stopped", stray_stamps == 0);
      expect_stamp = 1'b1;
      request_stamp(tick_request);
      check_fresh_stamp("request after core reset without ts_clk", 32'd3000, tick_request, 2000);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
