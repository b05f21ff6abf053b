// GPS time stamp

module ssb_timestamp (
  input  logic        ts_clk,
  input  logic        ts_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_raw_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic [31:0] gps_time,
  input  logic        gps_pps,
  input  logic        snapshot_request,
  output logic        stamp_valid,
  output logic [31:0] stamp_second,
  output logic [23:0] stamp_tick,
  output logic        stamp_time_valid,
  output logic        stamp_holdover
);

  localparam logic [23:0] HOLDOVER_TICK = 24'd10_000_000;
  localparam logic [23:0] LAST_TICK = 24'hffffff;

  // Time domain
  logic [31:0] port_time;
  logic        port_pps;
  logic        pps_previous;
  logic        pps_edge;
  logic [31:0] second;
  logic [23:0] tick;
  logic        time_valid;
  logic        holdover;

  // Time side of the handshake
  logic        core_caught_ts_n;
  logic        core_up_ts;
  logic        time_link_rst_n;
  logic        time_link_up;
  logic        request_meta;
  logic        request_ts;
  logic        acknowledge;
  logic [31:0] hold_second;
  logic [23:0] hold_tick;
  logic        hold_time_valid;
  logic        hold_holdover;

  // Core side of the handshake
  logic        time_up_core;
  logic        time_seen_reset;
  logic        core_link_rst_n;
  logic        pending;
  logic        issued;
  logic        renewed;
  logic        stamp_take;
  logic        request;
  logic        acknowledge_meta;
  logic        acknowledge_core;
  logic        acknowledged;
  logic        stamp_clock;

  // Register the time port
  always_ff @(posedge ts_clk or negedge ts_rst_n) begin
    if (!ts_rst_n) begin
      port_time <= 32'd0;
      port_pps  <= 1'b1;
    end else begin
      port_time <= gps_time;
      port_pps  <= gps_pps;
    end
  end

  // Detect the 1PPS edge. The previous level resets to 1, so a reset
  // released during a 1PPS pulse does not make an edge.
  always_ff @(posedge ts_clk or negedge ts_rst_n) begin
    if (!ts_rst_n) begin
      pps_previous <= 1'b1;
    end else begin
      pps_previous <= port_pps;
    end
  end

  assign pps_edge = port_pps & ~pps_previous;

  // Latch the second and count ticks
  always_ff @(posedge ts_clk or negedge ts_rst_n) begin
    if (!ts_rst_n) begin
      second     <= 32'd0;
      tick       <= 24'd0;
      time_valid <= 1'b0;
      holdover   <= 1'b0;
    end else if (pps_edge) begin
      second     <= port_time;
      tick       <= 24'd0;
      time_valid <= 1'b1;
      holdover   <= 1'b0;
    end else begin
      if (tick != LAST_TICK) begin
        tick <= tick + 24'd1;
      end
      if (tick == HOLDOVER_TICK - 24'd1) begin
        holdover <= 1'b1;
      end
    end
  end

  // Bring the core reset into ts_clk for both assertion and release
  ssb_reset_sync u_core_reset_catch (
    .clk      (ts_clk),
    .rst_n_in (core_rst_raw_n),
    .test_mode(test_mode),
    .rst_n_out(core_caught_ts_n)
  );

  ssb_sync u_core_reset_ts_sync (
    .clk     (ts_clk),
    .rst_n   (1'b1),
    .data_in (core_caught_ts_n),
    .data_out(core_up_ts)
  );

  assign time_link_rst_n = ts_rst_n & (core_up_ts | test_mode);

  // Mark the time side out of reset
  always_ff @(posedge ts_clk or negedge time_link_rst_n) begin
    if (!time_link_rst_n) begin
      time_link_up <= 1'b0;
    end else begin
      time_link_up <= 1'b1;
    end
  end

  // Take the request into ts_clk. The third stage makes a request toggle
  // cleared by a core reset arrive no earlier than the reset itself.
  ssb_sync u_request_sync (
    .clk     (ts_clk),
    .rst_n   (time_link_rst_n),
    .data_in (request),
    .data_out(request_meta)
  );

  always_ff @(posedge ts_clk or negedge time_link_rst_n) begin
    if (!time_link_rst_n) begin
      request_ts <= 1'b0;
    end else begin
      request_ts <= request_meta;
    end
  end

  // Copy the time into the holding register and acknowledge. The holding
  // register has no reset, so a ts reset never changes it while the core
  // side may be reading it.
  always_ff @(posedge ts_clk or negedge time_link_rst_n) begin
    if (!time_link_rst_n) begin
      acknowledge <= 1'b0;
    end else if (request_ts != acknowledge) begin
      acknowledge <= request_ts;
    end
  end

  always_ff @(posedge ts_clk) begin
    if (request_ts != acknowledge) begin
      hold_second     <= second;
      hold_tick       <= tick;
      hold_time_valid <= time_valid;
      hold_holdover   <= holdover;
    end
  end

  // See the time side's reset in core_clk. The core reset clears the stages,
  // so that a time side reset missed while core_clk was stopped still opens
  // the core side's wait.
  ssb_sync u_time_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (time_link_up),
    .data_out(time_up_core)
  );

  // Hold the core side after a core reset until the time side has been
  // through its own reset, so that both toggles start from 0 together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_seen_reset <= 1'b0;
    end else if (!time_up_core) begin
      time_seen_reset <= 1'b1;
    end
  end

  assign core_link_rst_n = rst_n & ((time_seen_reset & time_up_core) | test_mode);

  // Take the acknowledgement into core_clk, with one stage more than the
  // time side's reset
  ssb_sync u_acknowledge_sync (
    .clk     (clk),
    .rst_n   (core_link_rst_n),
    .data_in (acknowledge),
    .data_out(acknowledge_meta)
  );

  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      acknowledge_core <= 1'b0;
    end else begin
      acknowledge_core <= acknowledge_meta;
    end
  end

  assign acknowledged = issued & (request == acknowledge_core);

  // Keep a request pending through a ts reset, so that it is issued again
  // once both sides are out of reset. A request that arrives while another
  // is issued renews it, and the older acknowledgement then only clears the
  // way for a new toggle, since its time is older than the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      renewed <= 1'b0;
    end else begin
      if (snapshot_request) begin
        pending <= 1'b1;
      end else if (acknowledged && !renewed) begin
        pending <= 1'b0;
      end

      if (acknowledged || !issued) begin
        renewed <= 1'b0;
      end else if (snapshot_request && issued) begin
        renewed <= 1'b1;
      end
    end
  end

  assign stamp_take = acknowledged & ~renewed & ~snapshot_request;

  // Toggle the request
  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      request <= 1'b0;
      issued  <= 1'b0;
    end else if (pending && !issued) begin
      request <= ~request;
      issued  <= 1'b1;
    end else if (acknowledged) begin
      issued <= 1'b0;
    end
  end

  // Capture the stamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
    end else begin
      stamp_valid <= stamp_take;
    end
  end

  // Clock the stamp only on the acknowledgement, which also qualifies the
  // holding register's crossing
  ssb_clock_gate u_stamp_gate (
    .clk        (clk),
    .enable     (stamp_take),
    .test_enable(test_enable),
    .gated_clk  (stamp_clock)
  );

  always_ff @(posedge stamp_clock or negedge rst_n) begin
    if (!rst_n) begin
      stamp_second     <= 32'd0;
      stamp_tick       <= 24'd0;
      stamp_time_valid <= 1'b0;
      stamp_holdover   <= 1'b0;
    end else begin
      stamp_second     <= hold_second;
      stamp_tick       <= hold_tick;
      stamp_time_valid <= hold_time_valid;
      stamp_holdover   <= hold_holdover;
    end
  end

endmodule
