Release 1.2 reset values in the bench, and a replay of the reset_values case from reset

--- a/tb/sextans_ssb_tb.sv
+++ b/tb/sextans_ssb_tb.sv
@@ -30,9 +30,10 @@
   // Sample rate and register reset values
   localparam real SAMPLE_RATE = 7.68e6;
   localparam int RESET_THRESHOLD = 53;
+  localparam int RESET_SSS_ADJUSTMENT = 10;
   localparam int RESET_SSS_OFFSET = 548;
   localparam int RESET_PERIOD_LAST = 153599;
-  localparam logic [31:0] RESET_ACCUMULATOR_CONTROL = 32'h0010_0103;
+  localparam logic [31:0] RESET_ACCUMULATOR_CONTROL = 32'h0003_0103;
   localparam logic [31:0] FIRST_SECOND = 32'd1_400_000_000;
 
   // Ports
@@ -1446,32 +1447,49 @@
                    name, case_meta[0], case_meta[1], case_meta[2], case_meta[3], case_meta[4]));
   endtask
 
-  // Stream a case and compare its packets out
-  task automatic run_case(input string name);
+  // Stream a case and compare its packets out. Without settings_written the case's writes to the correlator and to the
+  // accumulator's control register are left out, so that those registers keep their reset values.
+  task automatic run_case(input string name, input bit settings_written = 1'b1);
     int unsigned early_words;
+    int unsigned queued;
+    longint accepted_before;
     longint limit;
+    bit left_out;
     status_t status;
 
     load_case(name);
     case_sample_count = case_meta[0];
+    case_tail_open = 1'b0;
     early_words = 0;
+    queued = 0;
+    accepted_before = input_accepted;
+    left_out = 1'b0;
 
     // Hold each detect header until the replies and passes ahead of it are out, so that the header edge fixes the
     // start of its pass and the edge of its time stamp. The cases leave the pass start to the bench in any event.
     for (int n = 0; n < case_meta[1]; n++) begin
+      // Skip a settings write from its header to the next header
+      if (case_packets[n][32])
+        left_out = !settings_written && case_packets[n][31:28] == WRITE &&
+                   (case_packets[n][27:24] == CORRELATOR || case_packets[n][27:24] == ACCUMULATOR &&
+                    case_packets[n][23:16] == 8'h00);
+      if (left_out) continue;
       input_queue.push_back(case_packets[n] | {24'd0, is_detect(case_packets[n]), 39'd0});
+      queued++;
       if (case_packets[n][63:40] == 0) early_words++;
     end
+    if (queued != case_meta[1]) note($sformatf("case %s: %0d packet-in words left out", name, case_meta[1] - queued));
     compare_count = case_meta[2];
     compare_index = 0;
     compare_active = compare_count > 0;
 
     // Configuration words, then the samples
     limit = core_cycle + 50000;
-    while (input_accepted < early_words) begin
+    while (input_accepted - accepted_before < early_words) begin
       @(posedge core_clk);
       if (core_cycle > limit) begin
-        stop($sformatf("only %0d of the %0d configuration words were accepted", input_accepted, early_words));
+        stop($sformatf("only %0d of the %0d configuration words were accepted", input_accepted - accepted_before,
+                       early_words));
       end
     end
     core_cycles(100);
@@ -1482,7 +1500,7 @@
       core_cycles(20000);
       if (samples_offered % 8192 < 1400 || samples_offered == case_meta[0])
         note($sformatf("%0d samples offered, %0d packet-in words accepted, %0d packet-out words compared",
-                       samples_offered, input_accepted, compare_index));
+                       samples_offered, input_accepted - accepted_before, compare_index));
     end
     core_cycles(200);
     case_tail_open = 1'b1;
@@ -1493,7 +1511,7 @@
       core_cycles(1000);
       if (core_cycle > limit) begin
         stop($sformatf("only %0d of %0d expected packet-out words arrived (%0d packet-in words of %0d accepted)",
-                       compare_index, compare_count, input_accepted, case_meta[1]));
+                       compare_index, compare_count, input_accepted - accepted_before, queued));
       end
     end
     wait_input_sent();
@@ -1588,6 +1606,35 @@
     if (cycles > bound) fail($sformatf("detect pass took %0d core cycles, over the bound of %0d", cycles, bound));
   endtask
 
+  // Settings at their reset values
+
+  // The reset_values case writes the correlator's settings and the accumulator's control register at their reset
+  // values, so its packets out must match again when it runs from reset with those writes left out.
+  task automatic run_reset_values();
+    note("reset values: core and rx reset, then the reset_values case without its settings writes");
+
+    // Reset the sample domain too, since only both resets together clear the drop count, and number the case's
+    // samples from 0 again
+    pause_stream();
+    assert_reset(0);
+    assert_reset(2);
+    sample_limit = 0;
+    samples_offered = 0;
+    repeat (8) @(posedge rx_clk);
+    release_reset(2);
+    release_reset(0);
+    check_register(CORRELATOR, 8'h00, RESET_SSS_ADJUSTMENT, "SSS shift adjustment before the pass from reset");
+    check_register(CORRELATOR, 8'h02, RESET_THRESHOLD, "threshold before the pass from reset");
+    check_register(ACCUMULATOR, 8'h00, RESET_ACCUMULATOR_CONTROL, "accumulator control before the pass from reset");
+
+    // Compare every packet out, then make sure that every beam's result came from a filled buffer
+    for (int b = 0; b < 8; b++) last_valid[b] = 1'b0;
+    run_case("reset_values", 1'b0);
+    for (int b = 0; b < 8; b++)
+      expect_equal($sformatf("buffer valid in the result of beam %0d from the reset values", b), last_valid[b], 1);
+    note("reset values: the results of all eight beams match the case");
+  endtask
+
   // Core reset with core_clk stopped
 
   task automatic run_core_reset_clock_stopped();
@@ -1667,6 +1714,7 @@
       "core_reset": begin
         run_core_reset();
         run_core_reset_clock_stopped();
+        run_reset_values();
       end
       "pkt_reset": run_pkt_reset();
       "rx_reset": run_rx_reset();
--- a/tb/sextans_ssb_runs.svh
+++ b/tb/sextans_ssb_runs.svh
@@ -293,7 +293,7 @@
     check_register(ROTATOR, 8'h11, RESET_PERIOD_LAST, "period after a core reset");
     check_register(ACCUMULATOR, 8'h00, RESET_ACCUMULATOR_CONTROL, "accumulator control after a core reset");
     check_register(ACCUMULATOR, 8'h02, 0, "saturation count after a core reset");
-    check_register(CORRELATOR, 8'h00, 0, "SSS shift adjustment after a core reset");
+    check_register(CORRELATOR, 8'h00, RESET_SSS_ADJUSTMENT, "SSS shift adjustment after a core reset");
     check_register(CORRELATOR, 8'h01, 0, "reference loaded after a core reset");
     check_register(CORRELATOR, 8'h02, RESET_THRESHOLD, "threshold after a core reset");
 
@@ -660,6 +660,8 @@
     expect_equal("pass end word of a detect sent right behind a load", end_word, 32'h0000_00FF);
     for (int b = 0; b < 8; b++) check_empty_result(results[b], 0);
 
+    // Set the loop gain to 16, which the check of beam 2's first loop update assumes
+    send_write(ACCUMULATOR, 8'h00, 32'h0010_0103);
     short_layout();
     arm_timeline(0);
     stream_to_index(4750);
@@ -732,14 +734,15 @@
   // Frequency offsets beyond half the SSB rate
 
   // Every P, every bin and every SSS sum of an all-zero buffer is 0, so the peak is pair 0, the SINR is the
-  // offset 121 alone and the SSS metric is L2(0). The run leaves the SSS shift adjustment at 0.
+  // offset 121 alone and the SSS metric is L2(0). The SSS shift is the adjustment alone, which the run leaves at its
+  // reset value.
   task automatic check_zero_result(input packet_t packet, input int count);
     string what;
     what = $sformatf("result of beam %0d, whose buffer holds only zeros,", packet.unit);
     expect_equal({what, " word 1 without the time flags"}, packet.payload[0] & 32'h07FF_FFFF,
                  {6'd0, 1'b1, 1'(121 >= threshold), 24'd0});
     expect_equal({what, " word 2"}, packet.payload[1], 32'd121 << 16);
-    expect_equal({what, " word 3"}, packet.payload[2], {8'(count), 24'd0});
+    expect_equal({what, " word 3"}, packet.payload[2], {8'(count), 3'd0, 5'(RESET_SSS_ADJUSTMENT), 16'd0});
     expect_equal({what, " word 4"}, packet.payload[3], 0);
   endtask
 
