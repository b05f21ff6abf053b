// Sextans-SSB directed runs

  // Beams 0 and 1 start the period and the others lie far out, so the stream can run on without another SSB
  task automatic directed_layout();
    int unsigned starts[8];
    starts[0] = 0;
    starts[1] = 768;
    for (int b = 2; b < 8; b++) starts[b] = 100000 + 768 * (b - 2);
    set_windows(RESET_PERIOD_LAST + 1, 256, starts);
  endtask

  // Eight beams 600 samples apart in a period of 4800, for runs that need a second SSB
  task automatic short_layout();
    int unsigned starts[8];
    for (int b = 0; b < 8; b++) starts[b] = 600 * b;
    set_windows(4800, 256, starts);
  endtask

  function automatic logic [23:0] beam_increment(input int beam);
    return 24'h01_0203 * (beam + 1) ^ 24'h5A_0000;
  endfunction

  task automatic write_increments();
    for (int b = 0; b < 8; b++) send_write(ROTATOR, b, beam_increment(b));
    wait_input_sent();
  endtask

  task automatic check_valid_flags(input logic [7:0] wanted, input string when);
    logic [31:0] value;
    read_register(ACCUMULATOR, 8'h01, value);
    expect_equal({"valid flags ", when}, value, wanted);
  endtask

  task automatic check_ssb_count(input int beam, input int wanted, input string when);
    logic [31:0] value;
    read_register(ACCUMULATOR, 8'h08 + beam, value);
    expect_equal($sformatf("SSB count of beam %0d %s", beam, when), value, wanted);
  endtask

  // Send a detect command and return its results
  task automatic detect(input logic [7:0] mask, output packet_t results[8], output logic [7:0] seen,
                        output logic [31:0] end_word);
    send_detect(mask);
    collect_pass(results, seen, end_word);
  endtask

  task automatic expect_refused(input logic [7:0] mask, input string when);
    packet_t results[8];
    logic [7:0] seen;
    logic [31:0] end_word;
    detect(mask, results, seen, end_word);
    expect_equal({"pass end word of a refused pass ", when}, end_word, {23'd0, 1'b1, mask});
    expect_equal({"results of a refused pass ", when}, seen, 0);
  endtask

  // Compare the fields of two results of one beam that the time stamp does not touch
  task automatic expect_same_result(input packet_t first, input packet_t second, input string what);
    for (int w = 0; w < 4; w++) begin
      logic [31:0] mask;
      mask = w == 0 ? 32'hE7FF_FFFF : 32'hFFFF_FFFF;
      if (((first.payload[w] ^ second.payload[w]) & mask) != 0)
        fail($sformatf("%s: beam %0d word %0d is 0x%08h, before 0x%08h", what, second.unit, w + 1, second.payload[w],
                       first.payload[w]));
    end
  endtask

  // Packet framing, errors and interrupted reference loads

  task automatic run_framing();
    status_t status;
    packet_t results[8];
    logic [7:0] seen;
    logic [31:0] end_word;
    logic [31:0] value;
    int bad_packets;

    read_status(status);
    expect_equal("packet errors after reset", status.packet_errors, 0);
    expect_equal("refused passes after reset", status.refused, 0);
    expect_equal("reference loaded after reset", status.reference_loaded, 0);
    expect_equal("timeline armed after reset", status.armed, 1);
    expect_equal("timing lost after reset", status.timing_lost, 0);
    expect_equal("valid flags after reset", status.valid_flags, 0);

    note("framing: a pass before any reference is refused");
    expect_refused(8'h81, "before the reference is loaded");

    note("framing: a detect command right behind a reference load waits for it and runs");
    send_reference(5, 256);
    detect(8'h05, results, seen, end_word);
    expect_equal("pass end word after a complete load", end_word, 32'h0000_0005);
    expect_equal("beams reported", seen, 8'h05);
    check_empty_result(results[0], 0);
    check_empty_result(results[2], 0);

    note("framing: results wait while the receiver stalls, and none is lost");
    out_allowed = out_taken;
    send_detect(8'hFF);
    send_status();
    core_cycles(4000);
    if (out_taken != out_allowed) fail("packet-out words were taken while pkt_out_ready was low");
    out_allowed = -1;
    collect_pass(results, seen, end_word);
    expect_equal("pass end word after a stalled receiver", end_word, 32'h0000_00FF);
    expect_equal("beams reported after a stalled receiver", seen, 8'hFF);
    for (int b = 0; b < 8; b++) check_empty_result(results[b], 0);
    read_status_reply(status);

    note("framing: a header inside a write ends it");
    send_word(1'b1, header(WRITE, ROTATOR, 8'h10, 1));
    check_register(ROTATOR, 8'h10, RESET_SSS_OFFSET, "SSS offset after a write cut short by a header");

    note("framing: a reference packet cut short by a detect header leaves the flag clear");
    send_reference(6, 100);
    expect_refused(8'h01, "after a reference load cut short");
    check_register(CORRELATOR, 8'h01, 0, "reference loaded after a load cut short");
    send_reference(6, 256);
    wait_reference_loaded();
    detect(8'h01, results, seen, end_word);
    expect_equal("pass end word after a complete reload", end_word, 32'h0000_0001);

    note("framing: malformed packets are discarded whole and counted");
    bad_packets = 0;
    send_word(1'b1, header(4'd6, 0, 0, 0));
    bad_packets++;
    send_word(1'b1, header(WRITE, ROTATOR, 8'h10, 2));
    send_word(1'b0, 32'h0000_0077);
    send_word(1'b0, 32'h0000_0078);
    bad_packets++;
    send_read(ROTATOR, 8'h13);
    bad_packets++;
    send_write(3, 8'h00, 32'h0000_0001);
    bad_packets++;
    send_word(1'b1, header(READ, ROTATOR, 8'h10, 1));
    send_word(1'b0, 32'h0000_0000);
    bad_packets++;
    send_word(1'b1, header(STATUS, 0, 0, 2));
    send_word(1'b0, 32'h0000_0000);
    send_word(1'b0, 32'h0000_0000);
    bad_packets++;
    send_word(1'b1, header(4'd0, 0, 0, 0));
    bad_packets++;
    send_read(ROTATOR, 8'h16);
    bad_packets++;
    send_read(ACCUMULATOR, 8'h03);
    bad_packets++;
    send_read(CORRELATOR, 8'h03);
    bad_packets++;
    send_word(1'b1, header(DETECT, 0, 8'h01, 1));
    send_word(1'b0, 32'h0000_0000);
    bad_packets++;
    check_register(ROTATOR, 8'h10, RESET_SSS_OFFSET, "SSS offset after malformed writes");

    note("framing: fields take the low bits of the payload");
    send_write(ROTATOR, 8'h10, 32'hFFFF_FFFF);
    check_register(ROTATOR, 8'h10, 32'h0000_03FF, "SSS offset written with all ones");
    send_write(ROTATOR, 8'h10, RESET_SSS_OFFSET);
    send_write(ROTATOR, 8'h00, 32'hFFFF_FFFF);
    check_register(ROTATOR, 8'h00, 32'h00FF_FFFF, "increment of beam 0 written with all ones");
    detect(8'h01, results, seen, end_word);
    check_empty_result(results[0], 24'hFF_FFFF);
    read_status(status);
    expect_equal("packet errors", status.packet_errors, 2 + bad_packets);
    expect_equal("refused passes", status.refused, 2);
    expect_equal("reference loaded", status.reference_loaded, 1);

    note("framing: a packet reset abandons a write half received and a read reply half sent");
    out_allowed = out_taken + 1;
    send_read(CORRELATOR, 8'h02);
    wait_output_taken(20000);
    send_word(1'b1, header(WRITE, ROTATOR, 8'h10, 1));
    wait_input_sent();
    pkt_cycles(4);
    assert_reset(1);
    send_word(1'b0, header(WRITE, ROTATOR, 8'h10, 1));
    send_word(1'b0, 32'h0000_0055);
    out_allowed = -1;
    pkt_cycles(8);
    watch_ready_return = 1'b1;
    release_reset(1);
    check_register(ROTATOR, 8'h10, RESET_SSS_OFFSET, "SSS offset after words without a header");
    note($sformatf("framing: pkt_in_ready returned %0d pkt cycles after the release", ready_return_cycle - release_cycle[1]));
    read_status(status);
    expect_equal("reference loaded after a packet reset outside a load", status.reference_loaded, 1);
    expect_equal("refused passes after a packet reset", status.refused, 2);
  endtask

  task automatic wait_output_taken(input int most_cycles);
    longint limit;
    limit = core_cycle + most_cycles;
    while (out_taken < out_allowed) begin
      @(posedge pkt_clk);
      if (core_cycle > limit) begin
        stop($sformatf("only %0d packet-out words of %0d arrived", out_taken, out_allowed));
      end
    end
  endtask

  // Core reset alone

  task automatic run_core_reset();
    status_t status;
    packet_t results[8];
    logic [7:0] seen;
    logic [31:0] end_word;
    logic [31:0] value;
    int unsigned dropped_before;
    int unsigned offered_before;
    int unsigned offered_low;
    int unsigned offered_at_reset;
    int unsigned offered_since;
    int unsigned dropped;

    // Non-default registers, two valid beams, and the stream running on
    sample_source = SOURCE_NOISE;
    write_increments();
    send_write(ACCUMULATOR, 8'h00, 32'h0014_0102);
    send_write(CORRELATOR, 8'h00, 32'h0000_0002);
    send_write(CORRELATOR, 8'h02, 32'h0000_0028);
    directed_layout();
    arm_timeline(0);
    send_reference(3, 256);
    wait_reference_loaded();
    stream_to_index(1400);
    check_valid_flags(8'h03, "after one SSB of beams 0 and 1");
    run_stream();
    read_status(status);
    expect_equal("sample drops before the reset", status.drops, 0);

    detect(8'hFC, results, seen, end_word);
    expect_equal("pass end word before the reset", end_word, 32'h0000_00FC);

    note("core reset: a status reply half sent, a reference half received, the FIFO holding words");
    out_allowed = out_taken + 2;
    send_status();
    wait_output_taken(20000);
    send_reference(4, 100);
    wait_input_sent();
    sample_burst();
    while (burst_left > 0 || sample_valid) @(posedge rx_clk);
    dropped_before = status.drops;
    offered_before = offered_in_core_reset;
    offered_at_reset = samples_offered;
    assert_reset(0);
    send_word(1'b0, header(WRITE, ROTATOR, 8'h10, 1));
    send_word(1'b0, 32'h0000_0055);
    send_status();
    out_allowed = -1;
    core_cycles(60);
    watch_ready_return = 1'b1;
    release_reset(0);
    offered_low = offered_in_core_reset - offered_before;

    // The reply to the status request after the reset comes whole, and the old one never ends
    read_status_reply(status);
    note($sformatf("core reset: pkt_in_ready returned %0d pkt cycles after the release", ready_return_cycle - core_release_pkt_cycle));
    expect_equal("reference loaded after a core reset", status.reference_loaded, 0);
    expect_equal("pass running after a core reset", status.running, 0);
    expect_equal("valid flags after a core reset", status.valid_flags, 0);
    expect_equal("packet errors after a core reset", status.packet_errors, 0);
    expect_equal("refused passes after a core reset", status.refused, 0);
    expect_equal("timeline armed after a core reset", status.armed, 1);
    expect_equal("timing lost after a core reset", status.timing_lost, 0);

    // Stop in the gap after beam 0's first SSB, since the timeline restarts at index 0 with the reset windows
    stream_to(samples_offered + 930);
    offered_since = samples_offered - offered_at_reset;
    read_status(status);
    dropped = status.drops - dropped_before;
    if (dropped + 1 < offered_low || dropped > offered_low + 1)
      fail($sformatf("sample drops after a core reset: %0d, but %0d samples were offered while core_rst_n was low",
                     dropped, offered_low));
    expect_equal("timeline armed after a core reset in mid-stream", status.armed, 1);
    expect_equal("timing lost after a core reset in mid-stream", status.timing_lost, 0);
    expect_equal("valid flags after beam 0's first SSB since the core reset", status.valid_flags, 8'h01);
    read_register(ROTATOR, 8'h12, value);
    expect_equal("timeline armed bit after a core reset", value[31:24], 8'h01);
    note($sformatf("core reset: %0d samples offered since the reset, %0d dropped, next index %0d", offered_since,
                   dropped, value[17:0]));
    if (dropped + value[17:0] > offered_since || dropped + value[17:0] + 1 < offered_since)
      fail($sformatf("after a core reset %0d samples were offered, but %0d were dropped and the timeline counts %0d",
                     offered_since, dropped, value[17:0]));

    // Registers return to their reset values
    note("core reset: registers return to their reset values");
    for (int b = 0; b < 8; b++) begin
      check_register(ROTATOR, b, 0, "increment after a core reset");
      check_register(ROTATOR, 8'h08 + b, 1024 * b, "PSS window start after a core reset");
      check_register(ROTATOR, 8'h18 + b, 0, "phase after a core reset");
      check_register(ACCUMULATOR, 8'h08 + b, b == 0 ? 1 : 0, "SSB count after a core reset");
    end
    check_register(ROTATOR, 8'h10, RESET_SSS_OFFSET, "SSS offset after a core reset and words without a header");
    check_register(ROTATOR, 8'h11, RESET_PERIOD_LAST, "period after a core reset");
    check_register(ACCUMULATOR, 8'h00, RESET_ACCUMULATOR_CONTROL, "accumulator control after a core reset");
    check_register(ACCUMULATOR, 8'h02, 0, "saturation count after a core reset");
    check_register(CORRELATOR, 8'h00, RESET_SSS_ADJUSTMENT, "SSS shift adjustment after a core reset");
    check_register(CORRELATOR, 8'h01, 0, "reference loaded after a core reset");
    check_register(CORRELATOR, 8'h02, RESET_THRESHOLD, "threshold after a core reset");

    // The time domain ran on
    send_reference(3, 256);
    wait_reference_loaded();
    detect(8'hFF, results, seen, end_word);
    expect_equal("pass end word after a core reset", end_word, 32'h0000_00FF);
    expect_equal("buffer valid of beam 0 after its SSB since the core reset", results[0].payload[0][25], 1);
    expect_equal("time valid of beam 0 after a core reset", results[0].payload[0][27], 1);
    for (int b = 1; b < 8; b++) check_empty_result(results[b], 0);

    // Arm first, because the new windows would otherwise cover the index where the stream stopped and keep the units busy
    note("core reset: a pass in progress ends with no further packets");
    arm_timeline(0);
    write_increments();
    directed_layout();
    stream_to_index(1400);
    check_valid_flags(8'h03, "after one SSB of beams 0 and 1");
    out_allowed = out_taken + 3;
    send_detect(8'h03);
    wait_output_taken(80000);
    core_cycles(3000);
    assert_reset(0);
    send_read(CORRELATOR, 8'h01);
    out_allowed = -1;
    core_cycles(40);
    release_reset(0);
    read_reply(CORRELATOR, 8'h01, value);
    expect_equal("reference loaded after a core reset in a pass", value, 0);
    expect_no_packet(30000, "after a core reset in a pass");
    read_status(status);
    expect_equal("pass running after a core reset in a pass", status.running, 0);
    expect_equal("valid flags after a core reset in a pass", status.valid_flags, 0);
    expect_equal("timeline armed after a core reset in a pass", status.armed, 1);
  endtask

  task automatic read_status_reply(output status_t status);
    packet_t packet;
    wait_packet(STATUS_REPLY, packet);
    status.drops = packet.payload[0][15:0];
    status.saturations = packet.payload[0][31:16];
    status.reference_loaded = packet.payload[1][0];
    status.armed = packet.payload[1][1];
    status.timing_lost = packet.payload[1][2];
    status.running = packet.payload[1][3];
    status.valid_flags = packet.payload[1][15:8];
    status.packet_errors = packet.payload[2][15:0];
    status.refused = packet.payload[2][31:16];
  endtask

  task automatic read_reply(input int unit, input int address, output logic [31:0] value);
    packet_t packet;
    wait_packet(READ_REPLY, packet, 40000, unit, address);
    value = packet.payload[0];
  endtask

  // Packet reset alone

  task automatic run_pkt_reset();
    status_t status;
    packet_t results[8];
    packet_t again[8];
    logic [7:0] seen;
    logic [31:0] end_word;

    sample_source = SOURCE_NOISE;
    write_increments();
    directed_layout();
    arm_timeline(0);
    send_reference(3, 256);
    wait_reference_loaded();
    stream_to_index(1400);
    check_valid_flags(8'h03, "after one SSB of beams 0 and 1");

    note("packet reset: a reference load half done while samples flow");
    sample_limit = samples_for_index(1480);
    send_reference(4, 128);
    wait_input_sent();
    pkt_cycles(4);
    assert_reset(1);
    send_word(1'b0, header(WRITE, ROTATOR, 8'h10, 1));
    send_word(1'b0, 32'h0000_0055);
    send_status();
    pkt_cycles(12);
    watch_ready_return = 1'b1;
    release_reset(1);
    read_status_reply(status);
    note($sformatf("packet reset: pkt_in_ready returned %0d pkt cycles after the release", ready_return_cycle - release_cycle[1]));
    expect_equal("reference loaded after a packet reset in a load", status.reference_loaded, 0);
    expect_equal("valid flags after a packet reset", status.valid_flags, 8'h03);
    expect_equal("timeline armed after a packet reset", status.armed, 1);
    expect_equal("timing lost after a packet reset", status.timing_lost, 0);
    expect_equal("sample drops after a packet reset", status.drops, 0);
    expect_equal("refused passes after a packet reset", status.refused, 0);
    check_register(ROTATOR, 8'h10, 256, "SSS offset after words without a header");
    stream_to(samples_for_index(1480));
    check_register(ROTATOR, 8'h12, 32'h0100_0000 | 1480, "timeline after a packet reset");
    for (int b = 0; b < 8; b++) check_register(ROTATOR, b, beam_increment(b), "increment after a packet reset");
    expect_refused(8'h01, "after a reference load ended by a packet reset");
    send_reference(3, 256);
    wait_reference_loaded();

    note("packet reset: a result half sent, a pass running on, a write waiting for its grant");
    run_stream();
    out_allowed = out_taken + 3;
    send_detect(8'h03);
    wait_output_taken(80000);
    send_write(CORRELATOR, 8'h02, 32'h0000_004D);
    core_cycles(2000);
    if (input_queue.size() == 0 && input_type == WRITE && input_payload == 1)
      note("packet reset: the write to the correlator was taken and waits for its grant");
    assert_reset(1);
    input_queue.delete();
    out_allowed = -1;
    pkt_cycles(10);
    release_reset(1);
    threshold = RESET_THRESHOLD;
    collect_pass(results, seen, end_word);
    expect_equal("pass end word of a pass that ran through a packet reset", end_word, 32'h0000_0003);
    expect_equal("results sent after the packet reset", seen, 8'h02);
    expect_equal("buffer valid of beam 1", results[1].payload[0][25], 1);
    expect_equal("overlap of beam 1", results[1].payload[0][26], 0);
    expect_equal("SSB count of beam 1", results[1].payload[2][31:24], 1);
    expect_equal("frequency offset of beam 1", results[1].payload[3], beam_increment(1));
    check_register(CORRELATOR, 8'h02, RESET_THRESHOLD, "threshold after a write dropped by a packet reset");

    // The same pass again gives the same fields
    detect(8'h03, again, seen, end_word);
    expect_equal("pass end word of the second pass", end_word, 32'h0000_0003);
    expect_same_result(results[1], again[1], "pass after a packet reset");
    expect_equal("buffer valid of beam 0", again[0].payload[0][25], 1);
    read_status(status);
    expect_equal("refused passes", status.refused, 1);
    expect_equal("sample drops", status.drops, 0);
    expect_equal("reference loaded", status.reference_loaded, 1);
    pause_stream();
  endtask

  // Sample reset alone

  task automatic run_rx_reset();
    status_t status;
    packet_t results[8];
    logic [7:0] seen;
    logic [31:0] end_word;
    logic [31:0] value;
    logic [31:0] frozen_index;
    logic [31:0] frozen_phase;
    int unsigned offered_before;
    int unsigned offered_low;
    int unsigned offered_at_release;
    longint rise_edge;

    sample_source = SOURCE_NOISE;
    write_increments();
    send_write(CORRELATOR, 8'h02, 32'h0000_002D);
    directed_layout();
    arm_timeline(0);
    send_reference(3, 256);
    wait_reference_loaded();
    stream_to_index(1400);
    check_valid_flags(8'h03, "after one SSB of beams 0 and 1");
    check_ssb_count(0, 1, "after one SSB");
    check_register(ROTATOR, 8'h1A, 24'(1400 * beam_increment(2)), "phase of beam 2 after 1400 samples");
    read_status(status);
    expect_equal("sample drops before the reset", status.drops, 0);

    note("rx reset: samples in the FIFO and in flight");
    run_stream();
    core_cycles(3000);
    sample_burst();
    while (burst_left > 0 || sample_valid) @(posedge rx_clk);
    offered_before = offered_in_rx_reset;
    assert_reset(2);
    repeat (21) @(posedge rx_clk);

    // Hold the stream, release, and offer a sample in the first cycle after the synchronizer lets go
    next_offer_cycle = rx_cycle + 1000000;
    repeat (3) @(posedge rx_clk);
    #(rx_period / 4.0);
    rx_rst_n = 1'b1;
    rise_edge = rx_cycle;
    next_offer_cycle = rise_edge + 3;
    offered_low = offered_in_rx_reset - offered_before;
    core_cycles(600);

    read_status(status);
    expect_equal("timeline armed after an rx reset", status.armed, 0);
    expect_equal("timing lost after an rx reset", status.timing_lost, 1);
    expect_equal("valid flags after an rx reset", status.valid_flags, 0);
    expect_equal("sample drops: the samples offered while rx_rst_n was low", status.drops, offered_low);
    expect_equal("reference loaded after an rx reset", status.reference_loaded, 1);
    check_ssb_count(0, 0, "after an rx reset");
    check_ssb_count(1, 0, "after an rx reset");
    read_register(ROTATOR, 8'h12, frozen_index);
    expect_equal("timeline armed bit after an rx reset", frozen_index[24], 0);
    expect_equal("timing lost bit after an rx reset", frozen_index[25], 1);
    read_register(ROTATOR, 8'h1A, frozen_phase);

    // Nothing moves until the timeline is armed again
    note("rx reset: the timeline stays disarmed while samples flow");
    stream_to(samples_offered + 1000);
    run_stream();
    check_register(ROTATOR, 8'h12, frozen_index, "timeline while disarmed");
    check_register(ROTATOR, 8'h1A, frozen_phase, "phase of beam 2 while disarmed");
    check_valid_flags(8'h00, "while disarmed");
    check_register(CORRELATOR, 8'h02, 32'h0000_002D, "threshold after an rx reset");
    for (int b = 0; b < 8; b++) check_register(ROTATOR, b, beam_increment(b), "increment after an rx reset");

    note("rx reset: arming again");
    pause_stream();
    arm_timeline(0);
    read_status(status);
    expect_equal("timing lost after arming again", status.timing_lost, 0);
    stream_to_index(1400);
    check_valid_flags(8'h03, "after arming again and one SSB");
    check_ssb_count(0, 1, "after arming again and one SSB");
    check_ssb_count(1, 1, "after arming again and one SSB");
    check_register(ROTATOR, 8'h1A, 24'(frozen_phase + 1400 * beam_increment(2)), "phase of beam 2 after arming again");
    detect(8'h03, results, seen, end_word);
    expect_equal("pass end word after arming again", end_word, 32'h0000_0003);
    for (int b = 0; b < 2; b++) begin
      expect_equal($sformatf("buffer valid of beam %0d", b), results[b].payload[0][25], 1);
      expect_equal($sformatf("SSB count of beam %0d", b), results[b].payload[2][31:24], 1);
      expect_equal($sformatf("frequency offset of beam %0d", b), results[b].payload[3], beam_increment(b));
    end
    read_status(status);
    expect_equal("sample drops after arming again", status.drops, offered_low);

    // Samples beyond the FIFO's room are dropped, and the word after them disarms the timeline
    note("rx reset: a burst of 24 samples overruns the FIFO");
    run_stream();
    sample_burst(24);
    while (burst_left > 0 || sample_valid) @(posedge rx_clk);
    pause_stream();
    read_status(status);
    if (status.drops <= offered_low) fail("a burst of 24 samples on consecutive cycles dropped none");
    expect_equal("timeline armed after an overrun", status.armed, 0);
    expect_equal("timing lost after an overrun", status.timing_lost, 1);
    expect_equal("valid flags after an overrun", status.valid_flags, 0);

    // The count's clear ends on the second rx_clk edge after rx_rst_n rises, as any reset does, so the sample
    // taken on that edge is the last one left out. Over 4096 drops reach bit 12 of the count.
    note("rx reset: both resets clear the drop count, then rx_rst_n rises alone under a sample on every cycle");
    assert_reset(0);
    assert_reset(2);
    repeat (8) @(posedge rx_clk);
    sample_limit = samples_offered + 4400;
    sample_burst(4400);
    repeat (100) @(posedge rx_clk);
    #(rx_period / 4.0);
    rx_rst_n = 1'b1;
    repeat (2) @(posedge rx_clk);
    #1.0;
    offered_at_release = samples_offered;
    while (samples_offered < sample_limit) @(posedge rx_clk);
    repeat (8) @(posedge rx_clk);
    release_reset(0);
    read_status(status);
    note($sformatf("rx reset: %0d samples offered after the count's clear ended, with the core in reset",
                   samples_offered - offered_at_release));
    expect_equal("sample drops counted since both resets, core_rst_n low", status.drops,
                 samples_offered - offered_at_release);
  endtask

  // Time reset alone

  // Beam 0 holds one SSB, so its result shows the time valid flag. Beam 1 holds none, so its pass is short.
  task automatic check_pass_time(input packet_t result, input bit time_valid, input string when);
    expect_equal({"buffer valid of beam 0 ", when}, result.payload[0][25], 1);
    expect_equal({"time valid ", when}, result.payload[0][27], time_valid);
    if (!time_valid) expect_equal({"second of the time stamp ", when}, result.payload[4], 0);
  endtask

  task automatic run_ts_reset();
    status_t status;
    packet_t results[8];
    packet_t later[8];
    logic [7:0] seen;
    logic [7:0] later_seen;
    logic [31:0] end_word;
    longint pps_edge;
    int unsigned starts[8];

    // Beam 0 takes one SSB, then the stream runs on far from every other window
    sample_source = SOURCE_NOISE;
    starts[0] = 0;
    for (int b = 1; b < 8; b++) starts[b] = 100000 + 1024 * b;
    set_windows(RESET_PERIOD_LAST + 1, RESET_SSS_OFFSET, starts);
    arm_timeline(0);
    send_reference(2, 256);
    wait_reference_loaded();
    stream_to_index(900);
    check_valid_flags(8'h01, "after one SSB of beam 0");
    run_stream();

    note("ts reset: a pass after the first 1PPS edge");
    while (ts_cycle < pps_phase + 20) @(posedge ts_clk);
    detect(8'h01, results, seen, end_word);
    check_pass_time(results[0], 1'b1, "after the first edge");

    // Reset while 1PPS is high, with a snapshot in flight and a second pass queued behind it
    note("ts reset: a snapshot in flight, released while gps_pps is high");
    pps_edge = next_pps_edge(ts_cycle);
    while (ts_cycle < pps_edge + 100) @(posedge ts_clk);
    send_detect(8'h02);
    wait_input_sent();
    core_cycles(15);
    assert_reset(3);
    send_detect(8'h02);
    repeat (40) @(posedge ts_clk);
    if (!gps_pps) fail("the bench meant to release ts_rst_n while gps_pps is high");
    release_reset(3);
    collect_pass(results, seen, end_word);
    expect_equal("second of a snapshot in flight in a ts reset", results[1].payload[4], 0);
    collect_pass(later, later_seen, end_word);
    expect_equal("second of the first snapshot after a ts reset released while gps_pps is high", later[1].payload[4], 0);
    if (!gps_pps) fail("gps_pps fell before the bench checked the stamps of the released ts reset");

    note("ts reset: no edge until gps_pps falls and rises again");
    while (gps_pps) @(posedge ts_clk);
    repeat (20) @(posedge ts_clk);
    detect(8'h01, results, seen, end_word);
    check_pass_time(results[0], 1'b0, "between the release and the next true edge");
    if (ts_cycle >= next_pps_edge(pps_edge)) fail("the pass ended after the next 1PPS edge, so it shows nothing");
    pps_edge = next_pps_edge(ts_cycle);
    while (ts_cycle < pps_edge + 20) @(posedge ts_clk);
    detect(8'h01, results, seen, end_word);
    check_pass_time(results[0], 1'b1, "after the first true edge since the reset");
    expect_equal("second after the first true edge", results[0].payload[4], gps_second(pps_edge));
    pause_stream();
    read_status(status);
    expect_equal("sample drops across a ts reset", status.drops, 0);
    expect_equal("reference loaded across a ts reset", status.reference_loaded, 1);
    check_register(ROTATOR, 8'h12, 32'h0100_0000 | (samples_offered - armed_at_sample),
                   "timeline after a ts reset: every sample counted");
  endtask

  // Requests that meet a busy unit

  task automatic run_busy();
    packet_t results[8];
    packet_t again[8];
    logic [7:0] seen;
    logic [31:0] end_word;
    logic [31:0] value;
    logic [23:0] first_write;
    logic [23:0] second_write;
    logic [23:0] end_write;
    int unsigned period_two;
    int beam_two;
    longint pass_end_at;

    // Put one tone on every sample, 0.2 turn from one SSB to the next
    for (int b = 0; b < 8; b++) tone_hertz[b] = 320.0;
    tone_outside_hertz = 320.0;
    tone_outside = 1'b1;
    sample_source = SOURCE_TONE;

    note("busy: a detect command right behind a reference load");
    send_reference(7, 256);
    detect(8'hFF, results, seen, end_word);
    expect_equal("pass end word of a detect sent right behind a load", end_word, 32'h0000_00FF);
    for (int b = 0; b < 8; b++) check_empty_result(results[b], 0);

    // Set the loop gain to 16, which the check of beam 2's first loop update assumes
    send_write(ACCUMULATOR, 8'h00, 32'h0010_0103);
    short_layout();
    arm_timeline(0);
    stream_to_index(4750);
    check_valid_flags(8'hFF, "after the first period");
    period_two = armed_at_sample + 4800;

    note("busy: a write to the increment of beam 0 as its SSB ends");
    end_write = 24'h0A_BCDE;
    sample_limit = period_two + 560;
    while (samples_offered < period_two + 512) @(posedge rx_clk);
    send_write(ROTATOR, 8'h00, end_write);
    stream_to(period_two + 560);
    check_register(ROTATOR, 8'h00, end_write, "increment of beam 0 written as its SSB ends");

    note("busy: writes to the increment of beam 1 before and inside its busy window");
    first_write = 24'h00_0321;
    second_write = 24'h00_1234;
    stream_to(period_two + 596);
    send_write(ROTATOR, 8'h01, first_write);
    check_register(ROTATOR, 8'h01, first_write, "increment of beam 1 written before its busy window");
    stream_to(period_two + 620);
    send_write(ROTATOR, 8'h01, second_write);
    send_read(ROTATOR, 8'h01);
    expect_no_packet(3000, "a read of the rotator inside an SSB");
    stream_to(period_two + 1113);
    read_reply(ROTATOR, 8'h01, value);
    expect_equal("increment of beam 1 written inside its SSB", value, second_write);
    stream_to(period_two + 1190);
    check_register(ROTATOR, 8'h19, 24'(517 * first_write + 77 * second_write),
                   "phase of beam 1: the first write for the whole SSB, the second after its loop update");

    // The loop update of beam 2 corrects the 0.2 turn it measured
    stream_to(period_two + 1760);
    read_register(ROTATOR, 8'h02, value);
    beam_two = int'(signed'(value[23:0]));
    note($sformatf("busy: increment of beam 2 after its first loop update is %0d", beam_two));
    if (beam_two < 49 || beam_two > 53)
      fail($sformatf("increment of beam 2 after one loop update is %0d, expected 0.2 turn x 16 / 4096 x 65536, about 51",
                     beam_two));

    note("busy: a reference load sent during a pass waits for its end");
    send_detect(8'h04);
    send_reference(7, 256);
    collect_pass(results, seen, end_word);
    pass_end_at = pass_end_core;
    wait_input_sent();
    expect_equal("pass end word of a pass with a load waiting", end_word, 32'h0000_0004);
    if (reference_done_cycle <= pass_end_at)
      fail($sformatf("the reference load finished at core cycle %0d, before the pass ended at %0d",
                     reference_done_cycle, pass_end_at));
    wait_reference_loaded();
    expect_equal("buffer valid of beam 2", results[2].payload[0][25], 1);
    expect_equal("overlap of beam 2", results[2].payload[0][26], 0);
    expect_equal("SSB count of beam 2", results[2].payload[2][31:24], 2);
    expect_equal("frequency offset of beam 2", results[2].payload[3], value & 32'h00FF_FFFF);
    detect(8'h04, again, seen, end_word);
    expect_same_result(results[2], again[2], "pass after a load that waited");

    note("busy: an SSB of beam 3 written while a pass reads its buffer");
    send_detect(8'h08);
    sample_limit = period_two + 2380;
    collect_pass(results, seen, end_word);
    stream_to(period_two + 2380);
    expect_equal("pass end word of a pass that met an SSB", end_word, 32'h0000_0008);
    expect_equal("buffer valid of beam 3", results[3].payload[0][25], 1);
    expect_equal("overlap of beam 3, whose SSB came during its computation", results[3].payload[0][26], 1);
    check_ssb_count(3, 2, "after its second SSB");
  endtask

  // Frequency offsets beyond half the SSB rate

  // Every P, every bin and every SSS sum of an all-zero buffer is 0, so the peak is pair 0, the SINR is the
  // offset 121 alone and the SSS metric is L2(0). The SSS shift is the adjustment alone, which the run leaves at its
  // reset value.
  task automatic check_zero_result(input packet_t packet, input int count);
    string what;
    what = $sformatf("result of beam %0d, whose buffer holds only zeros,", packet.unit);
    expect_equal({what, " word 1 without the time flags"}, packet.payload[0] & 32'h07FF_FFFF,
                 {6'd0, 1'b1, 1'(121 >= threshold), 24'd0});
    expect_equal({what, " word 2"}, packet.payload[1], 32'd121 << 16);
    expect_equal({what, " word 3"}, packet.payload[2], {8'(count), 3'd0, 5'(RESET_SSS_ADJUSTMENT), 16'd0});
    expect_equal({what, " word 4"}, packet.payload[3], 0);
  endtask

  // The loop compares SSBs one period apart, so an offset beyond half the SSB rate reads as its alias one SSB rate
  // away. The run scales the 20 ms period down to 4800 samples, where the SSB rate is 1600 Hz and the 25 Hz limit
  // becomes 800 Hz, and uses the gain that corrects a measured phase step in one update.
  task automatic run_alias();
    real ssb_rate;
    real offset[8];
    real alias_hertz;
    real wanted;
    logic [31:0] value;
    int got;
    packet_t results[8];
    logic [7:0] seen;
    logic [31:0] end_word;

    ssb_rate = SAMPLE_RATE / 4800.0;
    offset[0] = 0.30 * ssb_rate;
    offset[1] = 0.70 * ssb_rate;
    offset[2] = -0.70 * ssb_rate;
    offset[3] = 0.45 * ssb_rate;
    offset[4] = -0.30 * ssb_rate;
    offset[5] = 0.0;
    offset[6] = 1.20 * ssb_rate;
    offset[7] = 0.0;
    for (int b = 0; b < 8; b++) tone_hertz[b] = offset[b];
    tone_silent = 8'h80;
    tone_outside = 1'b0;
    sample_source = SOURCE_TONE;
    send_write(ACCUMULATOR, 8'h00, 32'h00DA_0100);
    short_layout();
    arm_timeline(0);
    stream_to(armed_at_sample + 4800 + 4760);

    for (int b = 0; b < 8; b++) begin
      alias_hertz = offset[b] - ssb_rate * $floor(offset[b] / ssb_rate + 0.5);
      wanted = alias_hertz / SAMPLE_RATE * 16777216.0;
      read_register(ROTATOR, b, value);
      got = int'(signed'(value[23:0]));
      note($sformatf("alias: beam %0d offset %0.1f Hz, increment %0d (%0.1f Hz), alias %0.1f Hz is %0.1f",
                     b, offset[b], got, real'(got) * SAMPLE_RATE / 16777216.0, alias_hertz, wanted));
      if (b == 7) begin
        expect_equal("increment of beam 7, whose silent SSBs correlate to exactly 0", got, 0);
      end else if (real'(got) - wanted > 35.0 || wanted - real'(got) > 35.0)
        fail($sformatf("increment of beam %0d is %0d after one loop update, expected %0.1f for the %0.1f Hz alias of %0.1f Hz",
                       b, got, wanted, alias_hertz, offset[b]));
      check_ssb_count(b, 2, "after two SSBs");
    end

    // Run a pass over the silent beam 7, whose fields then follow from the specification alone
    note("alias: a pass over beam 7, whose buffer holds only zeros");
    send_reference(9, 256);
    wait_reference_loaded();
    detect(8'h80, results, seen, end_word);
    expect_equal("pass end word of the pass over beam 7", end_word, 32'h0000_0080);
    check_zero_result(results[7], 2);

    // Keep the buffers for a new gain, clear them for a new forgetting shift
    send_write(ACCUMULATOR, 8'h00, 32'h00C8_0100);
    check_valid_flags(8'hFF, "after a write of the same forgetting shift");
    send_write(ACCUMULATOR, 8'h00, 32'h00DA_0103);
    check_valid_flags(8'h00, "after a write that changes the forgetting shift");
    check_ssb_count(0, 0, "after a write that changes the forgetting shift");
    check_register(ACCUMULATOR, 8'h00, 32'h00DA_0103, "accumulator control");
  endtask
