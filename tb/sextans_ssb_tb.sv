// Sextans-SSB testbench

module sextans_ssb_tb;

  // Packet types and units
  localparam logic [3:0] WRITE = 4'd1;
  localparam logic [3:0] READ = 4'd2;
  localparam logic [3:0] REFERENCE = 4'd3;
  localparam logic [3:0] DETECT = 4'd4;
  localparam logic [3:0] STATUS = 4'd5;
  localparam logic [3:0] RESULT = 4'd8;
  localparam logic [3:0] READ_REPLY = 4'd9;
  localparam logic [3:0] STATUS_REPLY = 4'd10;
  localparam logic [3:0] PASS_END = 4'd11;
  localparam int ROTATOR = 0;
  localparam int ACCUMULATOR = 1;
  localparam int CORRELATOR = 2;

  // Case file limits
  localparam int MOST_SAMPLES = 1 << 18;
  localparam int MOST_INPUT_WORDS = 1 << 14;
  localparam int MOST_OUTPUT_WORDS = 1 << 14;

  // Sample sources
  localparam int SOURCE_ZERO = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_NOISE = 2;
  localparam int SOURCE_TONE = 3;

  // Sample rate and register reset values
  localparam real SAMPLE_RATE = 7.68e6;
  localparam int RESET_THRESHOLD = 53;
  localparam int RESET_SSS_ADJUSTMENT = 10;
  localparam int RESET_SSS_OFFSET = 548;
  localparam int RESET_PERIOD_LAST = 153599;
  localparam logic [31:0] RESET_ACCUMULATOR_CONTROL = 32'h0003_0103;
  localparam logic [31:0] FIRST_SECOND = 32'd1_400_000_000;

  // Ports
  logic        core_clk = 1'b0;
  logic        pkt_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        ts_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        pkt_rst_n = 1'b1;
  logic        rx_rst_n = 1'b1;
  logic        ts_rst_n = 1'b1;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic        sample_valid = 1'b0;
  logic [31:0] gps_time = FIRST_SECOND;
  logic        gps_pps = 1'b0;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_in_first = 1'b0;
  logic        pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic        pkt_out_valid;
  logic        pkt_out_first;
  logic        pkt_out_ready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  sextans_ssb dut (
    .core_clk     (core_clk),
    .pkt_clk      (pkt_clk),
    .rx_clk       (rx_clk),
    .ts_clk       (ts_clk),
    .scan_clk     (scan_clk),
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  real core_period = 8.68;
  real rx_period = 1000.0 / 30.72;
  real ts_period = 100.0;
  real core_phase = 1.3;
  real ts_phase = 11.7;
  real watchdog_ns = 12.0e6;
  int unsigned seed = 1;
  int errors = 0;
  bit run_over = 1'b0;

  // Cycle counts
  longint core_cycle = 0;
  longint pkt_cycle = 0;
  longint rx_cycle = 0;
  longint ts_cycle = 0;

  // Report an error
  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t ns: %s", $time, text);
    if (errors >= 12) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // Report a time-out and end the run, since every later step would wait as well
  task automatic stop(input string text);
    fail(text);
    finish_run();
  endtask

  task automatic expect_equal(input string what, input longint got, input longint wanted);
    if (got != wanted)
      fail($sformatf("%s: expected 0x%0h (%0d), got 0x%0h (%0d)", what, wanted, wanted, got, got));
  endtask

  task automatic note(input string text);
    $display("[%0t ns] %s", $time, text);
  endtask

  // End the run with its verdict
  task automatic finish_run();
    if (run_over) return;
    run_over = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // Core and packet clocks
  // pkt_clk toggles in the same step as each rising core_clk edge, so that both edges fall in one time step and
  // core-to-pkt paths see the values from before the edge, as at the pins.
  bit core_clock_stopped = 1'b0;

  initial begin : core_clock_generator
    #(core_phase);
    forever begin
      wait (!core_clock_stopped);
      core_clk = 1'b1;
      pkt_clk = ~pkt_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // Sample and time clocks
  initial begin : rx_clock_generator
    #3.1;
    forever begin
      rx_clk = 1'b1;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
      #(rx_period / 2.0);
    end
  end

  initial begin : ts_clock_generator
    #(ts_phase);
    forever begin
      ts_clk = 1'b1;
      #(ts_period / 2.0);
      ts_clk = 1'b0;
      #(ts_period / 2.0);
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic pkt_cycles(input int count);
    repeat (count) @(posedge pkt_clk);
  endtask

  // Clock edges in picoseconds

  // Read the time into a real first, since Verilator truncates $realtime to whole ns inside an expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint core_period_ps();
    return 2 * longint'(core_period * 500.0);
  endfunction

  // Time of the first rising core_clk edge after a time, or at it when at_edge is set
  function automatic longint core_edge_from(input longint at_ps, input bit at_edge);
    longint phase;
    longint count;
    phase = longint'(core_phase * 1000.0);
    if (at_ps < phase) return phase;
    count = (at_ps - phase) / core_period_ps();
    if (phase + count * core_period_ps() < at_ps || !at_edge) count++;
    return phase + count * core_period_ps();
  endfunction

  // Stop core_clk low after its next cycle. pkt_clk stops with it, as the chip's divider does.
  task automatic stop_core_clock();
    @(posedge core_clk);
    core_clock_stopped = 1'b1;
    #(core_period);
  endtask

  // Restart with a rising edge now, and count later edges from it
  task automatic start_core_clock();
    core_phase = real'(now_ps() % core_period_ps()) / 1000.0;
    core_clock_stopped = 1'b0;
  endtask

  // Rising ts_clk edges are numbered as ts_cycle counts them, from 1
  function automatic longint ts_edge_ps(input longint index);
    return longint'(ts_phase * 1000.0) + (index - 1) * longint'(ts_period * 1000.0);
  endfunction

  function automatic longint ts_edge_from(input longint at_ps);
    longint phase;
    longint period;
    phase = longint'(ts_phase * 1000.0);
    period = longint'(ts_period * 1000.0);
    if (at_ps <= phase) return 1;
    return (at_ps - phase + period - 1) / period + 1;
  endfunction

  // Time port

  int pps_period = 20000;
  int pps_width = 5000;
  int pps_phase = 300;

  typedef struct packed {
    longint      cycle;
    logic [1:0]  kind;
    logic [31:0] second;
  } time_event_t;

  localparam logic [1:0] EVENT_EDGE = 2'd0;
  localparam logic [1:0] EVENT_RESET = 2'd1;
  localparam logic [1:0] EVENT_RELEASE = 2'd2;

  time_event_t time_events[$];
  bit pps_sampled = 1'b0;
  longint ts_reset_input_high_since = 0;

  function automatic bit pps_level(input longint cycle);
    longint position;
    if (cycle < pps_phase) return 1'b0;
    position = (cycle - pps_phase) % pps_period;
    return position < pps_width;
  endfunction

  // The second that the next edge marks changes well after each rising edge
  function automatic logic [31:0] gps_second(input longint cycle);
    longint settle;
    settle = pps_phase + pps_width + 10;
    if (cycle < settle) return FIRST_SECOND;
    return FIRST_SECOND + 32'((cycle - settle) / pps_period + 1);
  endfunction

  function automatic longint next_pps_edge(input longint cycle);
    if (cycle < pps_phase) return pps_phase;
    return pps_phase + ((cycle - pps_phase) / pps_period + 1) * pps_period;
  endfunction

  always @(posedge ts_clk) begin : time_port_driver
    ts_cycle = ts_cycle + 1;

    // Record the edges that the block must see
    if (gps_pps && !pps_sampled) begin
      if (ts_rst_n && ts_cycle - ts_reset_input_high_since > 4) begin
        time_events.push_back('{cycle: ts_cycle, kind: EVENT_EDGE, second: gps_time});
      end
    end
    pps_sampled = gps_pps;

    gps_pps <= pps_level(ts_cycle + 1);
    gps_time <= gps_second(ts_cycle + 1);
  end

  // Time that the port held at a ts_clk edge. The tick is 0 at the edge that first samples gps_pps high, and at
  // the first edge after ts_rst_n rises.
  function automatic bit time_at(input longint index, output logic [31:0] second, output logic [23:0] tick,
                                 output bit time_valid);
    second = 0;
    tick = 0;
    time_valid = 1'b0;
    for (int n = time_events.size() - 1; n >= 0; n--) begin
      if (time_events[n].cycle <= index) begin
        case (time_events[n].kind)
          EVENT_EDGE: begin
            second = time_events[n].second;
            tick = 24'(index - time_events[n].cycle);
            time_valid = 1'b1;
          end
          EVENT_RELEASE: tick = 24'(index - time_events[n].cycle);
          default: ;
        endcase
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The valid flag is compared only where the result shows it
  function automatic bit stamp_at(input longint index, input logic [31:0] second, input logic [23:0] tick,
                                  input bit time_valid, input bit valid_shown);
    logic [31:0] port_second;
    logic [23:0] port_tick;
    bit port_valid;
    if (!time_at(index, port_second, port_tick, port_valid)) return 1'b0;
    return second == port_second && tick == port_tick && (time_valid == port_valid || !valid_shown);
  endfunction

  function automatic string time_of_edge(input longint index);
    logic [31:0] second;
    logic [23:0] tick;
    bit time_valid;
    if (!time_at(index, second, tick, time_valid)) return "none";
    return $sformatf("%0d.%0d", second, tick);
  endfunction

  // Time resets, from the pin falling to the ts_clk edge before it rises
  typedef struct packed {
    longint fall_ps;
    longint rise_edge;
  } ts_reset_t;

  ts_reset_t ts_resets[$];

  // Sample port

  int sample_source = SOURCE_ZERO;
  int unsigned samples_offered = 0;
  int unsigned sample_limit = 0;
  longint next_offer_cycle = 0;
  int burst_left = 0;
  bit burst_stream = 1'b0;
  longint burst_start = 0;
  int unsigned offered_in_rx_reset = 0;
  int unsigned offered_in_core_reset = 0;
  logic [23:0] case_samples[MOST_SAMPLES];

  // Index that the block gives each sample once armed
  bit bench_armed = 1'b0;
  int unsigned armed_at_sample = 0;
  int unsigned armed_index = 0;
  int unsigned period_length = RESET_PERIOD_LAST + 1;
  int unsigned window_start[8];
  int unsigned sss_offset = RESET_SSS_OFFSET;

  // Tone of each beam around its windows, and elsewhere
  real tone_hertz[8];
  real tone_outside_hertz = 0.0;
  bit tone_outside = 1'b0;
  real tone_amplitude = 1500.0;
  logic [7:0] tone_silent = '0;

  function automatic int unsigned timeline_index(input int unsigned sample);
    if (!bench_armed) return sample;
    return (armed_index + (sample - armed_at_sample)) % period_length;
  endfunction

  function automatic logic [11:0] noise(input int unsigned sample, input int unsigned salt);
    logic [31:0] value;
    value = sample * 32'h9E37_79B9 ^ (salt * 32'h85EB_CA6B) ^ seed;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return {{2{value[9]}}, value[9:0]};
  endfunction

  function automatic logic [23:0] tone(input int unsigned sample);
    int unsigned index;
    int unsigned span;
    int beam;
    real hertz;
    real angle;
    index = timeline_index(sample);
    span = sss_offset + 256;
    beam = -1;
    hertz = tone_outside_hertz;
    for (int b = 0; b < 8; b++) begin
      if ((index + period_length - window_start[b] + 40) % period_length < span + 80) begin
        hertz = tone_hertz[b];
        beam = b;
        break;
      end
    end
    if (beam < 0 && !tone_outside || beam >= 0 && tone_silent[beam]) return '0;
    angle = 2.0 * 3.14159265358979 * hertz * real'(sample) / SAMPLE_RATE;
    return {12'($rtoi(tone_amplitude * $cos(angle) + 4096.5) - 4096), 12'($rtoi(tone_amplitude * $sin(angle) + 4096.5) - 4096)};
  endfunction

  function automatic logic [23:0] sample_value(input int unsigned sample);
    case (sample_source)
      SOURCE_CASE:  return case_samples[sample];
      SOURCE_NOISE: return {noise(sample, 1), noise(sample, 2)};
      SOURCE_TONE:  return tone(sample);
      default:      return '0;
    endcase
  endfunction

  // Offer one sample every four rx_clk cycles, or a burst of consecutive ones, up to sample_limit
  always @(posedge rx_clk) begin : sample_driver
    rx_cycle = rx_cycle + 1;
    if (sample_valid) begin
      if (!rx_rst_n) offered_in_rx_reset++;
      if (!core_rst_n) offered_in_core_reset++;
      samples_offered++;
    end
    if (samples_offered < sample_limit && rx_cycle + 1 >= next_offer_cycle) begin
      {sample_i, sample_q} <= sample_value(samples_offered);
      sample_valid <= 1'b1;
      if (burst_stream && burst_left == 0) begin
        burst_start = rx_cycle + 1;
        burst_left = 4;
      end
      if (burst_left > 0) begin
        burst_left--;
        next_offer_cycle = burst_left > 0 ? rx_cycle + 2 : rx_cycle + 13;
      end else begin
        next_offer_cycle = rx_cycle + 5;
      end
    end else begin
      sample_valid <= 1'b0;
    end
  end

  // Offer the next samples on consecutive cycles, four unless told
  task automatic sample_burst(input int length = 4);
    @(posedge rx_clk);
    burst_start = rx_cycle + 1;
    burst_left = length;
    next_offer_cycle = rx_cycle + 1;
  endtask

  // Offer samples up to a count, wait for them and let the FIFO drain
  task automatic stream_to(input int unsigned count);
    longint limit;
    sample_limit = count;
    limit = core_cycle + 20 * longint'(count - samples_offered) + 2000;
    while (samples_offered < count) begin
      @(posedge rx_clk);
      if (core_cycle > limit) begin
        stop($sformatf("samples stopped at %0d of %0d", samples_offered, count));
      end
    end
    core_cycles(200);
  endtask

  // Offer samples until the bench's timeline index reaches index, counted from the last arming
  task automatic stream_to_index(input int unsigned index);
    int unsigned count;
    count = armed_at_sample + ((index + period_length - armed_index) % period_length);
    if (count < samples_offered) count += period_length;
    stream_to(count);
  endtask

  // Stop offering samples and let the FIFO drain
  task automatic pause_stream();
    sample_limit = samples_offered + (sample_valid ? 1 : 0);
    stream_to(sample_limit);
  endtask

  // Offer samples without an end
  task automatic run_stream();
    sample_limit = 32'hFFFF_FFF0;
  endtask

  function automatic int unsigned samples_for_index(input int unsigned index);
    int unsigned count;
    count = armed_at_sample + ((index + period_length - armed_index) % period_length);
    while (count < samples_offered) count += period_length;
    return count;
  endfunction

  // Packet-in port

  // Each entry is {sample gate [63:40], idle gate [39], first [32], data [31:0]}
  logic [63:0] input_queue[$];
  longint input_accepted = 0;
  int unsigned case_sample_count = 0;
  bit case_tail_open = 1'b0;

  // Parser view of the accepted words
  logic [3:0]  input_type = '0;
  logic [3:0]  input_unit = '0;
  logic [7:0]  input_address = '0;
  logic [15:0] input_length = '0;
  int          input_payload = 0;
  longint      reference_done_cycle = 0;
  int          threshold = RESET_THRESHOLD;
  longint      ready_return_cycle = -1;
  bit          watch_ready_return = 1'b0;

  function automatic bit word_open(input logic [63:0] entry);
    int unsigned gate;
    gate = entry[63:40];
    if (entry[39] && !block_idle()) return 1'b0;
    if (gate == 0) return 1'b1;
    if (case_sample_count != 0 && gate >= case_sample_count) return case_tail_open;
    return samples_offered >= gate;
  endfunction

  always @(posedge pkt_clk) begin : packet_in_driver
    if (pkt_in_valid && pkt_in_ready) begin
      input_accepted++;
      note_input_word(pkt_in_first, pkt_in_data);
      void'(input_queue.pop_front());
    end
    if (watch_ready_return && pkt_in_ready && core_rst_n && pkt_rst_n) begin
      ready_return_cycle = pkt_cycle;
      watch_ready_return = 1'b0;
    end
    if (pkt_in_valid && !pkt_in_ready && input_queue.size() == 0 && core_rst_n && pkt_rst_n) begin
      fail("the bench withdrew a packet-in word");
    end
    if (input_queue.size() > 0 && ((pkt_in_valid && !pkt_in_ready) || word_open(input_queue[0]))) begin
      pkt_in_valid <= 1'b1;
      pkt_in_first <= input_queue[0][32];
      pkt_in_data <= input_queue[0][31:0];
    end else begin
      pkt_in_valid <= 1'b0;
      pkt_in_first <= 1'b0;
    end
  end

  task automatic send_word(input bit first, input logic [31:0] data);
    input_queue.push_back({24'd0, 7'd0, first, data});
  endtask

  function automatic logic [31:0] header(input logic [3:0] kind, input int unit, input int address, input int length);
    return {kind, 4'(unit), 8'(address), 16'(length)};
  endfunction

  task automatic send_write(input int unit, input int address, input logic [31:0] data);
    send_word(1'b1, header(WRITE, unit, address, 1));
    send_word(1'b0, data);
  endtask

  task automatic send_read(input int unit, input int address);
    send_word(1'b1, header(READ, unit, address, 0));
  endtask

  task automatic send_status();
    send_word(1'b1, header(STATUS, 0, 0, 0));
  endtask

  task automatic send_detect(input logic [7:0] mask);
    send_word(1'b1, header(DETECT, 0, mask, 0));
  endtask

  function automatic logic [31:0] reference_word(input int tap, input int unsigned salt);
    logic [31:0] value;
    value = (tap + 1) * 32'h9E37_79B9 ^ salt * 32'h7FEB_352D;
    value = value ^ (value >> 13);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return {2'b00, value[29:0]};
  endfunction

  // Send a reference packet, or only its first words
  task automatic send_reference(input int unsigned salt, input int words);
    send_word(1'b1, header(REFERENCE, 0, 0, 256));
    for (int tap = 0; tap < words; tap++) send_word(1'b0, reference_word(tap, salt));
  endtask

  task automatic wait_input_sent(input int most_cycles = 20000);
    longint limit;
    limit = core_cycle + most_cycles;
    while (input_queue.size() > 0) begin
      @(posedge pkt_clk);
      if (core_cycle > limit) begin
        stop($sformatf("packet-in words not accepted after %0d core cycles (%0d left, pkt_in_ready %b)", most_cycles,
                       input_queue.size(), pkt_in_ready));
      end
    end
  endtask

  // Detect passes as seen from the ports

  typedef struct packed {
    logic [7:0]  mask;
    longint      header_ps;
    bit          after_reference;
    longint      reference_end_ps;
    int          after_reply;
    bit          after_pass;
    longint      pass_last_ps;
    longint      pass_back_ps;
    bit          start_unknown;
    logic [7:0]  seen;
    logic [3:0]  last_beam;
    bit          any_seen;
    bit          packet_reset;
    bit          stamp_known;
    logic [31:0] second;
    logic [23:0] tick;
    bit          valid_known;
    bit          time_valid;
  } pass_t;

  pass_t passes[$];
  longint detect_accepted_core = -1;
  longint pass_end_core = -1;

  // What a detect command waits for in the packet unit, as far as the ports show it. Replies are numbered from 1
  // in the order asked. A write gives no sign of its grant until a later reply.
  int replies_asked = 0;
  int replies_sent = 0;
  longint reply_last_ps[int];
  longint reply_back_ps[int];
  bit write_unsettled = 1'b0;
  bit reference_open = 1'b0;
  bit reference_clean = 1'b0;
  longint reference_end_ps = 0;

  // A detect command sent into an idle block starts its pass 3 core_clk cycles after the header edge
  function automatic bit block_idle();
    return replies_asked == replies_sent && passes.size() == 0 && !write_unsettled;
  endfunction

  function automatic bit is_detect(input logic [63:0] entry);
    return entry[32] && entry[31:28] == DETECT && entry[15:0] == 0;
  endfunction

  function automatic bit register_exists(input logic [3:0] unit, input logic [7:0] address);
    case (unit)
      4'd0:    return address <= 8'h12 || address >= 8'h18 && address <= 8'h1F;
      4'd1:    return address <= 8'h02 || address >= 8'h08 && address <= 8'h0F;
      4'd2:    return address <= 8'h02;
      default: return 1'b0;
    endcase
  endfunction

  task automatic note_input_word(input bit first, input logic [31:0] data);
    pass_t pass;
    bit after_load;
    if (first) begin
      after_load = reference_open && reference_clean && input_payload == 256;
      input_type = data[31:28];
      input_unit = data[27:24];
      input_address = data[23:16];
      input_length = data[15:0];
      input_payload = 0;
      if (input_type == DETECT && input_length == 0 && input_unit == 0) begin
        pass = '0;
        pass.mask = input_address;
        pass.header_ps = now_ps();
        pass.after_reference = after_load;
        pass.reference_end_ps = reference_end_ps;
        pass.after_reply = replies_asked > replies_sent ? replies_asked : 0;
        pass.after_pass = passes.size() > 0;
        pass.pass_last_ps = -1;
        pass.pass_back_ps = -1;
        pass.start_unknown = write_unsettled || reference_open && !after_load;
        passes.push_back(pass);
        detect_accepted_core = core_cycle;
      end

      // Follow the work ahead of a later detect command
      reference_open = 1'b0;
      if (input_type == WRITE) write_unsettled = 1'b1;
      if (input_type == READ && input_length == 0 && register_exists(input_unit, input_address) ||
          input_type == STATUS && input_length == 0) begin
        replies_asked++;
        write_unsettled = 1'b0;
      end
      if (input_type == REFERENCE && input_length == 256) begin
        reference_open = 1'b1;
        reference_clean = !write_unsettled && replies_asked == replies_sent && passes.size() == 0;
      end
    end else begin
      input_payload++;
      if (input_type == REFERENCE && input_length == 256 && input_payload <= 256) begin
        if (input_payload == 256) begin
          reference_done_cycle = core_cycle;
          reference_end_ps = now_ps();
        end
      end
      if (input_type == WRITE && input_length == 1 && input_payload == 1 && input_unit == CORRELATOR && input_address == 2)
        threshold = int'(signed'(data[9:0]));
    end
  endtask

  // Packet-out port

  typedef struct packed {
    logic [3:0]       kind;
    logic [3:0]       unit;
    logic [7:0]       address;
    logic [15:0]      length;
    logic [5:0][31:0] payload;
    bit               compared;
  } packet_t;

  packet_t received[$];
  packet_t packet_now;
  int out_remaining = 0;
  int out_payload = 0;
  bit out_open = 1'b0;
  bit out_abandon_allowed = 1'b0;
  int out_allowed = -1;
  int out_stall_percent = 0;
  longint out_taken = 0;
  int reset_epoch = 0;
  bit powered_up = 1'b0;
  logic [7:0] last_count[8];
  bit last_valid[8];

  // Case comparison
  bit compare_active = 1'b0;
  int compare_index = 0;
  int compare_count = 0;
  logic [95:0] case_expected[MOST_OUTPUT_WORDS];
  int compare_packet = 0;
  int compare_word = 0;

  logic [31:0] held_data;
  bit held_first;
  bit held_valid = 1'b0;
  longint word_shown_ps = 0;
  longint out_loads[$];
  int held_epoch = 0;
  logic [31:0] stall_state = 32'h1234_5678;

  function automatic int expected_length(input logic [3:0] kind);
    case (kind)
      RESULT:       return 6;
      READ_REPLY:   return 1;
      STATUS_REPLY: return 3;
      PASS_END:     return 1;
      default:      return -1;
    endcase
  endfunction

  always @(posedge pkt_clk) begin : packet_out_monitor
    bit ready_next;
    pkt_cycle = pkt_cycle + 1;

    // A word shows one pkt_clk cycle after the edge that loads it
    if (pkt_out_valid === 1'b1 && !held_valid) word_shown_ps = now_ps();

    // Check the port while either side is in reset, once the first reset has acted
    if (!powered_up) begin
      held_valid = 1'b0;
    end else if (!core_rst_n || !pkt_rst_n) begin
      if (pkt_in_ready !== 1'b0) fail("pkt_in_ready is not 0 while core_rst_n or pkt_rst_n is low");
      if (pkt_out_valid !== 1'b0) fail("pkt_out_valid is not 0 while core_rst_n or pkt_rst_n is low");
    end else if (held_valid && held_epoch == reset_epoch) begin
      if (pkt_out_valid !== 1'b1 || pkt_out_data !== held_data || pkt_out_first !== held_first)
        fail($sformatf("packet-out word changed before it was taken: held %b/0x%08h, now valid %b first %b 0x%08h",
                       held_first, held_data, pkt_out_valid, pkt_out_first, pkt_out_data));
    end
    if (powered_up && core_rst_n && pkt_rst_n && pkt_out_valid === 1'bx) fail("pkt_out_valid is unknown");

    if (powered_up && pkt_out_valid === 1'b1 && pkt_out_ready) begin
      out_taken++;
      note_output_word(pkt_out_first, pkt_out_data);
    end
    held_valid = powered_up && pkt_out_valid === 1'b1 && !pkt_out_ready;
    held_data = pkt_out_data;
    held_first = pkt_out_first;
    held_epoch = reset_epoch;

    // Drive the receiver's ready for the next edge
    stall_state = stall_state ^ (stall_state << 13);
    stall_state = stall_state ^ (stall_state >> 17);
    stall_state = stall_state ^ (stall_state << 5);
    ready_next = out_allowed < 0 || out_taken < out_allowed;
    if (out_stall_percent > 0 && (stall_state % 100 < out_stall_percent || pkt_cycle % 4096 < 400)) ready_next = 1'b0;
    pkt_out_ready <= ready_next;
  end

  task automatic note_output_word(input bit first, input logic [31:0] data);
    bit covered;
    covered = compare_active;
    out_loads.push_back(word_shown_ps - 2 * core_period_ps());

    // Compare with the case's expected words
    if (compare_active) begin
      logic [31:0] mask;
      logic [31:0] wanted;
      bit wanted_first;
      mask = case_expected[compare_index][95:64];
      wanted_first = case_expected[compare_index][32];
      wanted = case_expected[compare_index][31:0];
      if (wanted_first) begin
        compare_packet++;
        compare_word = 0;
      end else begin
        compare_word++;
      end
      if (first !== wanted_first || ((data ^ wanted) & mask) != 0) begin
        $display("MISMATCH at packet-out word %0d (packet %0d, word %0d of it, core cycle %0d):", compare_index,
                 compare_packet, compare_word, core_cycle);
        $display("  expected first %b data 0x%08h under mask 0x%08h", wanted_first, wanted, mask);
        $display("  got      first %b data 0x%08h, differing bits 0x%08h", first, data, (data ^ wanted) & mask);
        fail("packet-out word differs from the case's expected word");
        finish_run();
      end
      compare_index++;
      if (compare_index == compare_count) compare_active = 1'b0;
    end

    // Follow the framing
    if (first) begin
      if (out_open && out_remaining > 0 && !out_abandon_allowed)
        fail($sformatf("packet-out header 0x%08h arrived with %0d words of the last packet missing", data, out_remaining));
      out_abandon_allowed = 1'b0;
      packet_now = '0;
      packet_now.kind = data[31:28];
      packet_now.unit = data[27:24];
      packet_now.address = data[23:16];
      packet_now.length = data[15:0];
      packet_now.compared = covered;
      if (expected_length(data[31:28]) < 0)
        fail($sformatf("packet-out header 0x%08h has an unknown type", data));
      else if (data[15:0] != 16'(expected_length(data[31:28])))
        fail($sformatf("packet-out header 0x%08h has length %0d, not %0d", data, data[15:0], expected_length(data[31:28])));
      if (data[31:28] == RESULT && (data[27] != 1'b0 || data[23:16] != 0))
        fail($sformatf("result header 0x%08h: unit must be the beam and address 0", data));
      if ((data[31:28] == STATUS_REPLY || data[31:28] == PASS_END) && data[27:16] != 0)
        fail($sformatf("header 0x%08h must carry 0 in unit and address", data));
      if (data[31:28] == PASS_END) pass_end_core = core_cycle;
      out_remaining = expected_length(data[31:28]) < 0 ? 0 : expected_length(data[31:28]);
      out_payload = 0;
      out_open = 1'b1;
    end else begin
      if (!out_open || out_remaining == 0) begin
        fail($sformatf("packet-out word 0x%08h arrived outside a packet", data));
        return;
      end
      packet_now.payload[out_payload] = data;
      out_payload++;
      out_remaining--;
      if (out_remaining == 0) begin
        out_open = 1'b0;
        packet_done(packet_now);
      end
    end
  endtask

  // Checks of every packet out

  // Load edges of a packet's last word and of the word four places before it
  function automatic longint last_load_ps();
    return out_loads[out_loads.size() - 1];
  endfunction

  function automatic longint back_load_ps();
    return out_loads.size() > 4 ? out_loads[out_loads.size() - 5] : -1;
  endfunction

  task automatic packet_done(input packet_t packet);
    if (packet.kind == READ_REPLY || packet.kind == STATUS_REPLY) begin
      replies_sent++;
      reply_last_ps[replies_sent] = last_load_ps();
      reply_back_ps[replies_sent] = back_load_ps();
    end
    case (packet.kind)
      RESULT:       check_result(packet);
      PASS_END:     check_pass_end(packet);
      STATUS_REPLY: check_status_fields(packet);
      default: ;
    endcase
    if (!packet.compared) received.push_back(packet);
  endtask

  int status_lanes = -1;

  task automatic check_status_fields(input packet_t packet);
    int lanes;
    lanes = packet.payload[1][23:20];
    if (packet.payload[1][31:24] != 0 || packet.payload[1][19:16] != 0 || packet.payload[1][7:4] != 0)
      fail($sformatf("status word 2 0x%08h has unused bits set", packet.payload[1]));
    if (lanes < 3 || lanes > 6) fail($sformatf("status reports %0d lanes, outside 3 to 6", lanes));
    if (status_lanes >= 0 && lanes != status_lanes)
      fail($sformatf("status reports %0d lanes, an earlier one %0d", lanes, status_lanes));
    status_lanes = lanes;
  endtask

  function automatic string stamp_text(input bit shown, input bit time_valid);
    if (!shown) return "valid flag not shown";
    if (time_valid) return "valid";
    return "not valid";
  endfunction

  function automatic string time_text(input bit time_valid);
    if (time_valid) return "";
    return " (time not valid)";
  endfunction

  // Snapshot latency. The request toggles GRANT_TO_REQUEST core_clk edges after the grant, and the stamp holds the
  // time at ts_clk edge STAMP_EDGE, counting the first edge at or after the toggle as 1.
  localparam int GRANT_TO_REQUEST = 2;
  localparam int STAMP_EDGE = 2;

  // Accept the next edge only when the toggle leads the first edge by LATE_WINDOW_PS or less. This covers the
  // 8 ns bound on the request path, the 0.43 ns by which core_clk can reach its latest sink after ts_clk reaches
  // its earliest, and the synchronizer flop's setup time, all at the slow corner.
  localparam longint LATE_WINDOW_PS = 9_500;

  function automatic longint later(input longint first, input longint second);
    return first > second ? first : second;
  endfunction

  function automatic bit in_late_window(input longint toggle_ps);
    return ts_edge_ps(ts_edge_from(toggle_ps)) - toggle_ps <= LATE_WINDOW_PS;
  endfunction

  // Try each core_clk edge that the ports leave open for the toggle
  function automatic bit stamp_in(input longint early_ps, input longint late_ps, input logic [31:0] second,
                                  input logic [23:0] tick, input bit time_valid, input bit valid_shown,
                                  output longint toggle_ps, output longint stamped);
    for (toggle_ps = core_edge_from(early_ps, 1'b1); toggle_ps <= late_ps; toggle_ps += core_period_ps()) begin
      stamped = ts_edge_from(toggle_ps) + STAMP_EDGE - 1;
      if (stamp_at(stamped, second, tick, time_valid, valid_shown)) return 1'b1;
      stamped++;
      if (in_late_window(toggle_ps) && stamp_at(stamped, second, tick, time_valid, valid_shown)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string edges_text(input longint early_ps, input longint late_ps);
    bit listed[longint];
    longint stamped;
    string text;
    for (longint toggle_ps = core_edge_from(early_ps, 1'b1); toggle_ps <= late_ps; toggle_ps += core_period_ps()) begin
      stamped = ts_edge_from(toggle_ps) + STAMP_EDGE - 1;
      listed[stamped] = 1'b1;
      if (in_late_window(toggle_ps)) listed[stamped + 1] = 1'b1;
    end
    foreach (listed[index]) begin
      if (text != "") text = {text, ", "};
      text = {text, $sformatf("%0d (%s)", index, time_of_edge(index))};
    end
    return text;
  endfunction

  function automatic string stamp_note(input longint stamped, input longint toggle_ps);
    longint first_edge;
    first_edge = ts_edge_from(toggle_ps);
    return $sformatf("the time at ts edge %0d, edge %0d from a request toggle at %0.2f ns, %0.2f ns ahead of edge %0d",
                     stamped, stamped - first_edge + 1, toggle_ps / 1000.0,
                     (ts_edge_ps(first_edge) - toggle_ps) / 1000.0, first_edge);
  endfunction

  // Accept a pass's time stamp only from the ts_clk edges that its snapshot can take
  task automatic check_stamp(input int beam, input logic [31:0] second, input logic [23:0] tick, input bit time_valid,
                             input bit valid_shown);
    pass_t pass;
    longint core_ps;
    longint early_ps;
    longint late_ps;
    longint capture_early_ps;
    longint capture_late_ps;
    longint again_early_ps;
    longint again_late_ps;
    longint first_edge;
    longint last_edge;
    longint toggle_ps;
    longint stamped;
    bit in_time;
    bit again;
    string window;
    string message;

    pass = passes[0];
    core_ps = core_period_ps();
    if (pass.start_unknown || pass.after_reply > 0 && !reply_last_ps.exists(pass.after_reply) ||
        pass.after_pass && pass.pass_last_ps < 0) begin
      fail($sformatf("result beam %0d: the ports do not fix the start of pass 0x%02h, so its time stamp %0d.%0d cannot be checked",
                     beam, pass.mask, second, tick));
      return;
    end

    // Bound the grant edge. In an idle block it comes 3 core_clk edges after the header edge, and 6 after the last
    // word of a load just ahead. Behind a reply or a pass end it comes 2 edges after their last word enters the
    // transmit queue. The queue holds 4 words, so that happens at least 2 edges after the word four places earlier
    // is loaded onto the port, and at least 1 edge before the last word itself is.
    early_ps = pass.header_ps + 3 * core_ps;
    if (pass.after_reference) early_ps = later(early_ps, pass.reference_end_ps + 6 * core_ps);
    late_ps = early_ps;
    if (pass.after_reply > 0) begin
      if (reply_back_ps[pass.after_reply] >= 0) early_ps = later(early_ps, reply_back_ps[pass.after_reply] + 4 * core_ps);
      late_ps = later(late_ps, reply_last_ps[pass.after_reply] + core_ps);
    end
    if (pass.after_pass) begin
      if (pass.pass_back_ps >= 0) early_ps = later(early_ps, pass.pass_back_ps + 4 * core_ps);
      late_ps = later(late_ps, pass.pass_last_ps + core_ps);
    end
    early_ps += GRANT_TO_REQUEST * core_ps;
    late_ps += GRANT_TO_REQUEST * core_ps;

    // A time reset between the toggle and the stamp's arrival in core_clk clears the request. The core side makes
    // it again on the third core_clk edge after ts_clk edge 3 from the pin's rise, when the time side's out-of-reset
    // flag rises.
    first_edge = ts_edge_from(early_ps) + STAMP_EDGE - 1;
    last_edge = ts_edge_from(late_ps) + STAMP_EDGE;
    capture_early_ps = ts_edge_ps(first_edge + 2);
    capture_late_ps = ts_edge_ps(last_edge + 2);
    in_time = 1'b1;
    again = 1'b0;
    foreach (ts_resets[r]) begin
      if (ts_resets[r].rise_edge < 0) continue;
      again_early_ps = core_edge_from(ts_edge_ps(ts_resets[r].rise_edge + 3), 1'b1) + 2 * core_ps;
      again_late_ps = core_edge_from(ts_edge_ps(ts_resets[r].rise_edge + 3), 1'b0) + 2 * core_ps;
      if (ts_resets[r].fall_ps <= capture_late_ps + 4 * core_ps && early_ps <= again_late_ps) begin
        in_time = ts_resets[r].fall_ps > capture_early_ps;
        again = 1'b1;
      end
    end

    if (early_ps == late_ps)
      window = $sformatf("request toggle at %0.2f ns", early_ps / 1000.0);
    else
      window = $sformatf("request toggle between %0.2f and %0.2f ns", early_ps / 1000.0, late_ps / 1000.0);
    if (in_time && stamp_in(early_ps, late_ps, second, tick, time_valid, valid_shown, toggle_ps, stamped)) begin
      note($sformatf("pass 0x%02h: time stamp %0d.%0d is %s (%s)", pass.mask, second, tick,
                     stamp_note(stamped, toggle_ps), window));
    end else if (again && stamp_in(again_early_ps, again_late_ps, second, tick, time_valid, valid_shown, toggle_ps,
                                   stamped)) begin
      note($sformatf("pass 0x%02h: time stamp %0d.%0d is %s, the request made again after a time reset", pass.mask,
                     second, tick, stamp_note(stamped, toggle_ps)));
    end else begin
      message = $sformatf("result beam %0d time stamp %0d.%0d (%s) is not the time at the edges its snapshot takes: %s",
                          beam, second, tick, stamp_text(valid_shown, time_valid), window);
      if (in_time) message = {message, ", ts edges ", edges_text(early_ps, late_ps)};
      if (again) message = {message, ", or after the time reset ", edges_text(again_early_ps, again_late_ps)};
      fail(message);
    end
  endtask

  task automatic check_result(input packet_t packet);
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
    logic [31:0] word4;
    int beam;
    bit buffer_valid;
    bit overlap;
    bit detected;
    int sinr;

    word1 = packet.payload[0];
    word2 = packet.payload[1];
    word3 = packet.payload[2];
    word4 = packet.payload[3];
    beam = packet.unit;
    buffer_valid = word1[25];
    overlap = word1[26];
    detected = word1[24];
    sinr = int'(signed'(word2[25:16]));
    last_count[beam] = word3[31:24];
    last_valid[beam] = buffer_valid;
    note($sformatf("result beam %0d: PCI %0d N_ID2 %0d tau %0d detected %b valid %b overlap %b RSRP %0d SINR %0d SSB count %0d increment 0x%06h time %0d.%07d%s",
                     beam, word1[9:0], word1[11:10], word1[21:16], detected, buffer_valid, overlap, word2[9:0], sinr,
                     word3[31:24], word4[23:0], packet.payload[4], packet.payload[5][23:0], time_text(word1[27])));

    // Fields and unused bits
    if (word1[31:29] != 0 || word1[23:22] != 0 || word1[15:12] != 0)
      fail($sformatf("result beam %0d word 1 0x%08h has unused bits set", beam, word1));
    if (word2[31:26] != 0 || word2[15:10] != 0)
      fail($sformatf("result beam %0d word 2 0x%08h has unused bits set", beam, word2));
    if (word3[23:21] != 0 || word3[15:10] != 0)
      fail($sformatf("result beam %0d word 3 0x%08h has unused bits set", beam, word3));
    if (word4[31:24] != 0 || packet.payload[5][31:24] != 0)
      fail($sformatf("result beam %0d word 4 or 6 has unused bits set", beam));
    if (word1[28]) fail($sformatf("result beam %0d reports holdover, but 1PPS never stopped", beam));
    if (!buffer_valid) begin
      if (word1 != 0 || word2 != 0 || word3[23:0] != 0)
        fail($sformatf("result beam %0d has a clear valid flag but nonzero fields: 0x%08h 0x%08h 0x%08h", beam, word1,
                       word2, word3));
    end else if (!overlap) begin
      if (word1[9:0] > 1007 || word1[9:0] % 3 != word1[11:10])
        fail($sformatf("result beam %0d: PCI %0d does not hold N_ID2 %0d", beam, word1[9:0], word1[11:10]));
      if (detected != (sinr >= threshold))
        fail($sformatf("result beam %0d: detected is %b with SINR %0d and threshold %0d", beam, detected, sinr, threshold));
    end

    // Beam order within the pass
    if (passes.size() == 0) begin
      fail($sformatf("result for beam %0d arrived with no detect pass open", beam));
      return;
    end
    if (!passes[0].mask[beam])
      fail($sformatf("result for beam %0d is outside the pass mask 0x%02h", beam, passes[0].mask));
    if (passes[0].any_seen && beam <= passes[0].last_beam)
      fail($sformatf("result for beam %0d came after beam %0d", beam, passes[0].last_beam));
    passes[0].any_seen = 1'b1;
    passes[0].last_beam = 4'(beam);
    passes[0].seen[beam] = 1'b1;

    // Time stamp, the same for every result of a pass. A beam with a clear valid flag shows no time valid flag.
    if (passes[0].stamp_known) begin
      if (packet.payload[4] != passes[0].second || packet.payload[5][23:0] != passes[0].tick)
        fail($sformatf("result beam %0d carries another time stamp than the first result of its pass", beam));
    end
    if (buffer_valid && passes[0].valid_known && word1[27] != passes[0].time_valid)
      fail($sformatf("result beam %0d carries another time valid flag than an earlier result of its pass", beam));
    if (!passes[0].stamp_known || buffer_valid && !passes[0].valid_known) begin
      check_stamp(beam, packet.payload[4], packet.payload[5][23:0], word1[27], buffer_valid);
      passes[0].stamp_known = 1'b1;
      passes[0].second = packet.payload[4];
      passes[0].tick = packet.payload[5][23:0];
      if (buffer_valid) begin
        passes[0].valid_known = 1'b1;
        passes[0].time_valid = word1[27];
      end
    end
  endtask

  task automatic check_pass_end(input packet_t packet);
    logic [31:0] word;
    word = packet.payload[0];
    if (word[8]) note($sformatf("pass end: mask 0x%02h, refused", word[7:0]));
    else note($sformatf("pass end: mask 0x%02h", word[7:0]));
    if (word[31:9] != 0) fail($sformatf("pass end word 0x%08h has unused bits set", word));
    if (passes.size() == 0) begin
      fail("pass end arrived with no detect pass open");
      return;
    end
    if (word[7:0] != passes[0].mask)
      fail($sformatf("pass end mask 0x%02h, the detect command had 0x%02h", word[7:0], passes[0].mask));
    if (word[8] && passes[0].any_seen) fail("a refused pass sent results");
    if (!word[8] && !passes[0].packet_reset && passes[0].seen != passes[0].mask)
      fail($sformatf("pass over 0x%02h sent results for 0x%02h", passes[0].mask, passes[0].seen));
    if (passes.size() > 1 && passes[1].after_pass) begin
      passes[1].pass_last_ps = last_load_ps();
      passes[1].pass_back_ps = back_load_ps();
    end
    void'(passes.pop_front());
  endtask

  // Waiting for packets

  task automatic wait_packet(input logic [3:0] kind, output packet_t packet, input int most_cycles = 40000,
                             input int unit = -1, input int address = -1);
    longint limit;
    limit = core_cycle + most_cycles;
    forever begin
      for (int n = 0; n < received.size(); n++) begin
        if (received[n].kind == kind && (unit < 0 || received[n].unit == 4'(unit)) &&
            (address < 0 || received[n].address == 8'(address))) begin
          packet = received[n];
          received.delete(n);
          return;
        end
      end
      if (core_cycle > limit) begin
        stop($sformatf("no packet of type %0d after %0d core cycles", kind, most_cycles));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic read_register(input int unit, input int address, output logic [31:0] value, input int most_cycles = 40000);
    packet_t packet;
    send_read(unit, address);
    wait_packet(READ_REPLY, packet, most_cycles, unit, address);
    value = packet.payload[0];
  endtask

  task automatic check_register(input int unit, input int address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    read_register(unit, address, value);
    expect_equal($sformatf("%s (unit %0d address 0x%02h)", what, unit, address), value, wanted);
  endtask

  typedef struct packed {
    logic [15:0] drops;
    logic [15:0] saturations;
    bit          reference_loaded;
    bit          armed;
    bit          timing_lost;
    bit          running;
    logic [7:0]  valid_flags;
    logic [15:0] packet_errors;
    logic [15:0] refused;
  } status_t;

  task automatic read_status(output status_t status, input int most_cycles = 40000);
    packet_t packet;
    send_status();
    wait_packet(STATUS_REPLY, packet, most_cycles);
    status.drops = packet.payload[0][15:0];
    status.saturations = packet.payload[0][31:16];
    status.reference_loaded = packet.payload[1][0];
    status.armed = packet.payload[1][1];
    status.timing_lost = packet.payload[1][2];
    status.running = packet.payload[1][3];
    status.valid_flags = packet.payload[1][15:8];
    status.packet_errors = packet.payload[2][15:0];
    status.refused = packet.payload[2][31:16];
    note($sformatf("status: drops %0d saturations %0d reference %b armed %b lost %b running %b valid 0x%02h lanes %0d errors %0d refused %0d",
                   status.drops, status.saturations, status.reference_loaded, status.armed, status.timing_lost,
                   status.running, status.valid_flags, packet.payload[1][23:20], status.packet_errors, status.refused));
  endtask

  // Collect the results of one pass by beam, and its pass end word
  task automatic collect_pass(output packet_t results[8], output logic [7:0] seen, output logic [31:0] end_word,
                              input int most_cycles = 400000);
    longint limit;
    seen = '0;
    end_word = '0;
    for (int b = 0; b < 8; b++) results[b] = '0;
    limit = core_cycle + most_cycles;
    forever begin
      for (int n = 0; n < received.size(); n++) begin
        if (received[n].kind == PASS_END) begin
          for (int m = 0; m < n; m++) begin
            if (received[m].kind == RESULT) begin
              results[received[m].unit[2:0]] = received[m];
              seen[received[m].unit[2:0]] = 1'b1;
            end
          end
          end_word = received[n].payload[0];
          for (int m = n; m >= 0; m--) begin
            if (m == n || received[m].kind == RESULT) received.delete(m);
          end
          return;
        end
      end
      if (core_cycle > limit) begin
        stop($sformatf("no pass end after %0d core cycles", most_cycles));
      end
      @(posedge core_clk);
    end
  endtask

  // Results of a beam whose valid flag is clear are fixed by the increment and the time stamp
  task automatic check_empty_result(input packet_t packet, input logic [23:0] increment);
    if (packet.payload[0] != 0 || packet.payload[1] != 0 || packet.payload[2] != 0)
      fail($sformatf("beam %0d with a clear valid flag: words 1-3 are 0x%08h 0x%08h 0x%08h", packet.unit,
                     packet.payload[0], packet.payload[1], packet.payload[2]));
    expect_equal($sformatf("beam %0d frequency offset", packet.unit), packet.payload[3], {8'd0, increment});
  endtask

  task automatic expect_no_packet(input int cycles, input string what);
    longint limit;
    limit = core_cycle + cycles;
    while (core_cycle < limit) begin
      if (received.size() > 0) begin
        fail($sformatf("%s: a packet of type %0d arrived", what, received[0].kind));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // Resets

  longint release_cycle[4];
  longint core_release_pkt_cycle = 0;

  // Assert a reset between edges, hold it, and release it a quarter period after an edge of its own clock
  task automatic assert_reset(input int domain);
    #0.37;
    case (domain)
      0: core_rst_n = 1'b0;
      1: pkt_rst_n = 1'b0;
      2: rx_rst_n = 1'b0;
      default: begin
        ts_rst_n = 1'b0;
        time_events.push_back('{cycle: ts_cycle + 1, kind: EVENT_RESET, second: 0});
        ts_resets.push_back('{fall_ps: now_ps(), rise_edge: -1});
      end
    endcase
    if (domain <= 1) begin
      reset_epoch++;
      replies_asked = replies_sent;
      write_unsettled = 1'b1;
      reference_open = 1'b0;
      if (out_open && out_remaining > 0) out_abandon_allowed = 1'b1;
      out_open = 1'b0;
      out_remaining = 0;
      held_valid = 1'b0;
      #1.0;
      if (pkt_in_ready !== 1'b0) fail("pkt_in_ready did not fall with the reset");
      if (pkt_out_valid !== 1'b0) fail("pkt_out_valid did not fall with the reset");
    end
    if (domain == 0) passes.delete();
    if (domain == 1) begin
      for (int n = 0; n < passes.size(); n++) passes[n].packet_reset = 1'b1;
    end
  endtask

  task automatic release_reset(input int domain);
    case (domain)
      0: begin
        // Release at once while core_clk is stopped, and count the two edges after its restart
        if (!core_clock_stopped) begin
          @(posedge core_clk);
          #(core_period / 4.0);
        end
        core_rst_n = 1'b1;
        @(posedge core_clk);
        @(posedge core_clk);
        release_cycle[0] = core_cycle;
        core_release_pkt_cycle = pkt_cycle;
        threshold = RESET_THRESHOLD;
      end
      1: begin
        @(posedge pkt_clk);
        #(core_period / 2.0);
        pkt_rst_n = 1'b1;
        @(posedge pkt_clk);
        @(posedge pkt_clk);
        release_cycle[1] = pkt_cycle;
      end
      2: begin
        @(posedge rx_clk);
        #(rx_period / 4.0);
        rx_rst_n = 1'b1;
        @(posedge rx_clk);
        @(posedge rx_clk);
        release_cycle[2] = rx_cycle;
      end
      default: begin
        @(posedge ts_clk);
        #(ts_period / 4.0);
        ts_rst_n = 1'b1;
        ts_reset_input_high_since = ts_cycle;
        ts_resets[ts_resets.size() - 1].rise_edge = ts_cycle;
        time_events.push_back('{cycle: ts_cycle + 1, kind: EVENT_RELEASE, second: 0});
        @(posedge ts_clk);
        @(posedge ts_clk);
        release_cycle[3] = ts_cycle;
      end
    endcase
  endtask

  task automatic power_on_reset();
    // Hold every reset high for 8 cycles first, so each reset synchronizer passes a falling edge to gated-clock flops
    repeat (8) @(posedge ts_clk);
    #5.0;
    core_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    time_events.push_back('{cycle: ts_cycle + 1, kind: EVENT_RESET, second: 0});
    ts_resets.push_back('{fall_ps: now_ps(), rise_edge: -1});
    powered_up = 1'b1;
    repeat (8) @(posedge ts_clk);
    release_reset(3);
    release_reset(2);
    release_reset(1);
    release_reset(0);
    core_cycles(20);
  endtask

  // Timeline set-up for directed runs

  // Write the window registers, then arm the timeline with the stream paused so that the bench knows each index
  task automatic set_windows(input int unsigned period, input int unsigned offset, input int unsigned starts[8]);
    send_write(ROTATOR, 8'h11, period - 1);
    send_write(ROTATOR, 8'h10, offset);
    for (int b = 0; b < 8; b++) send_write(ROTATOR, 8'h08 + b, starts[b]);
    period_length = period;
    sss_offset = offset;
    for (int b = 0; b < 8; b++) window_start[b] = starts[b];
    wait_input_sent();
    core_cycles(40);
  endtask

  task automatic arm_timeline(input int unsigned index);
    logic [31:0] value;
    send_write(ROTATOR, 8'h12, index);
    wait_input_sent();
    read_register(ROTATOR, 8'h12, value);
    expect_equal("timeline index after arming", value[17:0], index);
    expect_equal("timeline armed after arming", value[24], 1);
    expect_equal("timing lost after arming", value[25], 0);
    bench_armed = 1'b1;
    armed_at_sample = samples_offered;
    armed_index = index;
  endtask

  task automatic wait_reference_loaded();
    logic [31:0] value;
    read_register(CORRELATOR, 8'h01, value);
    expect_equal("reference loaded flag after a complete load", value[0], 1);
  endtask

  // Case runs

  logic [31:0] case_meta[8];
  logic [63:0] case_packets[MOST_INPUT_WORDS];
  int case_lanes = 0;
  int case_drops = 0;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int n = 0; n < 8; n++) case_meta[n] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, case_meta);
    if (case_meta[0] == 32'hFFFF_FFFF || case_meta[1] == 32'hFFFF_FFFF || case_meta[2] == 32'hFFFF_FFFF) begin
      fail({"cannot read ", folder, "meta.hex"});
      finish_run();
    end
    if (case_meta[0] > MOST_SAMPLES || case_meta[1] > MOST_INPUT_WORDS || case_meta[2] > MOST_OUTPUT_WORDS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end
    for (int n = 0; n < MOST_INPUT_WORDS; n++) case_packets[n] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int n = 0; n < MOST_OUTPUT_WORDS; n++) case_expected[n] = {96{1'b1}};
    if (case_meta[0] > 0) $readmemh({folder, "samples.hex"}, case_samples, 0, case_meta[0] - 1);
    if (case_meta[1] > 0) $readmemh({folder, "packets_in.hex"}, case_packets, 0, case_meta[1] - 1);
    if (case_meta[2] > 0) $readmemh({folder, "expected_out.hex"}, case_expected, 0, case_meta[2] - 1);
    if (case_meta[1] > 0 && case_packets[case_meta[1] - 1] == 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail({"packets_in.hex of ", name, " is shorter than meta.hex says"});
      finish_run();
    end
    if (case_meta[2] > 0 && case_expected[case_meta[2] - 1] == {96{1'b1}}) begin
      fail({"expected_out.hex of ", name, " is shorter than meta.hex says"});
      finish_run();
    end
    case_lanes = case_meta[4];
    note($sformatf("case %s: %0d samples, %0d packet-in words, %0d expected packet-out words, period last index %0d, lanes %0d",
                   name, case_meta[0], case_meta[1], case_meta[2], case_meta[3], case_meta[4]));
  endtask

  // Stream a case and compare its packets out. Without settings_written the case's writes to the correlator and to the
  // accumulator's control register are left out, so that those registers keep their reset values.
  task automatic run_case(input string name, input bit settings_written = 1'b1);
    int unsigned early_words;
    int unsigned queued;
    longint accepted_before;
    longint limit;
    bit left_out;
    status_t status;

    load_case(name);
    case_sample_count = case_meta[0];
    case_tail_open = 1'b0;
    early_words = 0;
    queued = 0;
    accepted_before = input_accepted;
    left_out = 1'b0;

    // Hold each detect header until the replies and passes ahead of it are out, so that the header edge fixes the
    // start of its pass and the edge of its time stamp. The cases leave the pass start to the bench in any event.
    for (int n = 0; n < case_meta[1]; n++) begin
      // Skip a settings write from its header to the next header
      if (case_packets[n][32])
        left_out = !settings_written && case_packets[n][31:28] == WRITE &&
                   (case_packets[n][27:24] == CORRELATOR || case_packets[n][27:24] == ACCUMULATOR &&
                    case_packets[n][23:16] == 8'h00);
      if (left_out) continue;
      input_queue.push_back(case_packets[n] | {24'd0, is_detect(case_packets[n]), 39'd0});
      queued++;
      if (case_packets[n][63:40] == 0) early_words++;
    end
    if (queued != case_meta[1]) note($sformatf("case %s: %0d packet-in words left out", name, case_meta[1] - queued));
    compare_count = case_meta[2];
    compare_index = 0;
    compare_active = compare_count > 0;

    // Configuration words, then the samples
    limit = core_cycle + 50000;
    while (input_accepted - accepted_before < early_words) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        stop($sformatf("only %0d of the %0d configuration words were accepted", input_accepted - accepted_before,
                       early_words));
      end
    end
    core_cycles(100);
    note($sformatf("configuration accepted (%0d words), streaming %0d samples", early_words, case_meta[0]));
    sample_source = SOURCE_CASE;
    sample_limit = case_meta[0];
    while (samples_offered < case_meta[0]) begin
      core_cycles(20000);
      if (samples_offered % 8192 < 1400 || samples_offered == case_meta[0])
        note($sformatf("%0d samples offered, %0d packet-in words accepted, %0d packet-out words compared",
                       samples_offered, input_accepted - accepted_before, compare_index));
    end
    core_cycles(200);
    case_tail_open = 1'b1;

    // Expected packets
    limit = core_cycle + 1200000;
    while (compare_active) begin
      core_cycles(1000);
      if (core_cycle > limit) begin
        stop($sformatf("only %0d of %0d expected packet-out words arrived (%0d packet-in words of %0d accepted)",
                       compare_index, compare_count, input_accepted - accepted_before, queued));
      end
    end
    wait_input_sent();
    note($sformatf("all %0d expected packet-out words matched", compare_count));

    // Nothing more, and no sample lost
    expect_no_packet(2000, "after the case's last expected word");
    read_status(status);
    case_drops = status.drops;
    expect_equal("sample drop count after the case", status.drops, 0);
    expect_equal("detect pass running after the case", status.running, 0);
  endtask

  // Workload run

  // Count the complete SSBs of each beam from the case's own configuration words, all sent before the first sample
  task automatic case_ssb_counts(output int counts[8], output bit known);
    int unsigned period;
    int unsigned offset;
    int unsigned starts[8];
    int unsigned span_end;
    logic [31:0] word;
    logic [31:0] data;
    known = 1'b1;
    period = RESET_PERIOD_LAST + 1;
    offset = RESET_SSS_OFFSET;
    for (int b = 0; b < 8; b++) starts[b] = 1024 * b;
    for (int n = 0; n + 1 < case_meta[1]; n++) begin
      word = case_packets[n][31:0];
      data = case_packets[n + 1][31:0];
      if (case_packets[n][32] && word[31:28] == WRITE && word[27:24] == ROTATOR) begin
        if (case_packets[n][63:40] != 0) known = 1'b0;
        if (word[23:16] == 8'h11) period = data[17:0] + 1;
        if (word[23:16] == 8'h10) offset = data[9:0];
        if (word[23:16] >= 8'h08 && word[23:16] <= 8'h0F) starts[word[18:16]] = data[17:0];
        if (word[23:16] == 8'h12) known = 1'b0;
      end
      if (case_packets[n][32] && word[31:28] == WRITE && word[27:24] == ACCUMULATOR && case_packets[n][63:40] != 0)
        known = 1'b0;
    end
    for (int b = 0; b < 8; b++) begin
      for (int c = 0; c < 8; c++) begin
        if (c != b && (starts[c] + period - starts[b]) % period < offset + 256) known = 1'b0;
      end
    end
    for (int b = 0; b < 8; b++) begin
      counts[b] = 0;
      for (int unsigned first = starts[b]; first < case_meta[0]; first += period) begin
        span_end = first + offset + 255;
        if (span_end < case_meta[0] && counts[b] < 255) counts[b]++;
      end
    end
  endtask

  task automatic run_workload();
    longint cycles;
    int bound;
    int counts[8];
    bit known;
    run_case("workload");

    // SSB counts against the windows that the case set
    case_ssb_counts(counts, known);
    if (!known) begin
      fail("the workload's windows overlap or change after the first sample, so the bench cannot count its SSBs");
    end else begin
      for (int b = 0; b < 8; b++) begin
        expect_equal($sformatf("SSB count in the result of beam %0d", b), last_count[b], counts[b]);
        expect_equal($sformatf("buffer valid in the result of beam %0d", b), last_valid[b], counts[b] > 0);
      end
      note($sformatf("SSB counts in the results: %0d %0d %0d %0d %0d %0d %0d %0d", last_count[0], last_count[1],
                     last_count[2], last_count[3], last_count[4], last_count[5], last_count[6], last_count[7]));
    end

    // Throughput figures, at the lane count that the status packet reports
    if (status_lanes < 3 || status_lanes > 6) begin
      fail($sformatf("the status packet reports %0d lanes", status_lanes));
      return;
    end
    if (case_lanes != 0 && case_lanes != status_lanes)
      fail($sformatf("the status packet reports %0d lanes, the workload case assumes %0d", status_lanes, case_lanes));
    if (detect_accepted_core < 0 || pass_end_core < detect_accepted_core) begin
      fail("the workload's detect pass was not seen from header to pass end");
      return;
    end
    cycles = pass_end_core - detect_accepted_core;
    bound = 650000 / status_lanes + 7500;
    $display("FIGURE detect_cycles %0d", cycles);
    $display("FIGURE lanes %0d", status_lanes);
    $display("FIGURE sample_drops %0d", case_drops);
    note($sformatf("detect pass took %0d core cycles, bound %0d at %0d lanes", cycles, bound, status_lanes));
    if (cycles > bound) fail($sformatf("detect pass took %0d core cycles, over the bound of %0d", cycles, bound));
  endtask

  // Settings at their reset values

  // The reset_values case writes the correlator's settings and the accumulator's control register at their reset
  // values, so its packets out must match again when it runs from reset with those writes left out.
  task automatic run_reset_values();
    note("reset values: core and rx reset, then the reset_values case without its settings writes");

    // Reset the sample domain too, since only both resets together clear the drop count, and number the case's
    // samples from 0 again
    pause_stream();
    assert_reset(0);
    assert_reset(2);
    sample_limit = 0;
    samples_offered = 0;
    repeat (8) @(posedge rx_clk);
    release_reset(2);
    release_reset(0);
    check_register(CORRELATOR, 8'h00, RESET_SSS_ADJUSTMENT, "SSS shift adjustment before the pass from reset");
    check_register(CORRELATOR, 8'h02, RESET_THRESHOLD, "threshold before the pass from reset");
    check_register(ACCUMULATOR, 8'h00, RESET_ACCUMULATOR_CONTROL, "accumulator control before the pass from reset");

    // Compare every packet out, then make sure that every beam's result came from a filled buffer
    for (int b = 0; b < 8; b++) last_valid[b] = 1'b0;
    run_case("reset_values", 1'b0);
    for (int b = 0; b < 8; b++)
      expect_equal($sformatf("buffer valid in the result of beam %0d from the reset values", b), last_valid[b], 1);
    note("reset values: the results of all eight beams match the case");
  endtask

  // Core reset with core_clk stopped

  task automatic run_core_reset_clock_stopped();
    packet_t results[8];
    logic [7:0] seen;
    logic [31:0] end_word;
    longint stop_ps;

    note("core reset with core_clk stopped: load the reference, then stop core_clk and pkt_clk");
    send_reference(5, 256);
    wait_reference_loaded();
    stop_core_clock();
    stop_ps = now_ps();

    // Assert and release the reset inside the stop, with ts_clk running
    #200.0;
    assert_reset(0);
    #400.0;
    if (pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0)
      fail("packet ports are not quiet in a core reset with core_clk stopped");
    note("core reset with core_clk stopped: release");

    // Restart 900 ns after the release, so that the stop outlasts the time side's own link reset
    fork
      release_reset(0);
      begin
        #900.0;
        start_core_clock();
        note($sformatf("core reset with core_clk stopped: core_clk restarts after %0.2f ns stopped",
                       (now_ps() - stop_ps) / 1000.0 + core_period / 2.0));
      end
    join

    // Load the reference again, since the reset cleared it
    check_register(CORRELATOR, 8'h01, 0, "reference loaded after a core reset with core_clk stopped");
    send_reference(5, 256);
    wait_reference_loaded();

    // A pass into the idle block must end, with its stamp at the derived edge
    send_detect(8'hFF);
    collect_pass(results, seen, end_word, 20000);
    expect_equal("pass end word after a core reset with core_clk stopped", end_word, 32'h0000_00FF);
    expect_equal("results after a core reset with core_clk stopped", seen, 8'hFF);
    for (int b = 0; b < 8; b++) check_empty_result(results[b], 0);
  endtask

  // Run selection

  initial begin : watchdog
    real limit;
    if ($value$plusargs("watchdog_ns=%f", limit)) watchdog_ns = limit;
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    finish_run();
  end

  initial begin : main
    real period;
    $timeformat(-9, 0, "", 0);
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", out_stall_percent));
    void'($value$plusargs("burst=%d", burst_stream));
    for (int b = 0; b < 8; b++) window_start[b] = 1024 * b;
    note($sformatf("run %s %s, core_clk period %0.3f ns, seed %0d", test_name, case_name, core_period, seed));
    if (test_name == "ts_reset") begin
      pps_period = 4000;
      pps_width = 1000;
      pps_phase = 150;
    end
    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "case":     run_case(case_name);
      "core_reset": begin
        run_core_reset();
        run_core_reset_clock_stopped();
        run_reset_values();
      end
      "pkt_reset": run_pkt_reset();
      "rx_reset": run_rx_reset();
      "ts_reset": run_ts_reset();
      "busy": run_busy();
      "framing": run_framing();
      "alias": run_alias();
      default: fail({"unknown test ", test_name});
    endcase
    core_cycles(50);
    if (passes.size() != 0) fail($sformatf("%0d detect passes never ended", passes.size()));
    if (received.size() != 0)
      fail($sformatf("%0d packets were not expected, the first of type %0d", received.size(), received[0].kind));
    finish_run();
  end

  `include "sextans_ssb_runs.svh"

endmodule
