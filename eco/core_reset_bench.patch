Core reset with core_clk stopped

diff --git a/tb/sextans_ssb_tb.sv b/tb/sextans_ssb_tb.sv
index d0bbc08..fa64a69 100644
--- a/tb/sextans_ssb_tb.sv
+++ b/tb/sextans_ssb_tb.sv
@@ -151,9 +151,12 @@ module sextans_ssb_tb;
   // Core and packet clocks
   // pkt_clk toggles in the same step as each rising core_clk edge, so that both edges fall in one time step and
   // core-to-pkt paths see the values from before the edge, as at the pins.
+  bit core_clock_stopped = 1'b0;
+
   initial begin : core_clock_generator
     #(core_phase);
     forever begin
+      wait (!core_clock_stopped);
       core_clk = 1'b1;
       pkt_clk = ~pkt_clk;
       #(core_period / 2.0);
@@ -217,6 +220,19 @@ module sextans_ssb_tb;
     return phase + count * core_period_ps();
   endfunction
 
+  // Stop core_clk low after its next cycle. pkt_clk stops with it, as the chip's divider does.
+  task automatic stop_core_clock();
+    @(posedge core_clk);
+    core_clock_stopped = 1'b1;
+    #(core_period);
+  endtask
+
+  // Restart with a rising edge now, and count later edges from it
+  task automatic start_core_clock();
+    core_phase = real'(now_ps() % core_period_ps()) / 1000.0;
+    core_clock_stopped = 1'b0;
+  endtask
+
   // Rising ts_clk edges are numbered as ts_cycle counts them, from 1
   function automatic longint ts_edge_ps(input longint index);
     return longint'(ts_phase * 1000.0) + (index - 1) * longint'(ts_period * 1000.0);
@@ -1298,8 +1314,11 @@ module sextans_ssb_tb;
   task automatic release_reset(input int domain);
     case (domain)
       0: begin
-        @(posedge core_clk);
-        #(core_period / 4.0);
+        // Release at once while core_clk is stopped, and count the two edges after its restart
+        if (!core_clock_stopped) begin
+          @(posedge core_clk);
+          #(core_period / 4.0);
+        end
         core_rst_n = 1'b1;
         @(posedge core_clk);
         @(posedge core_clk);
@@ -1569,6 +1588,52 @@ module sextans_ssb_tb;
     if (cycles > bound) fail($sformatf("detect pass took %0d core cycles, over the bound of %0d", cycles, bound));
   endtask
 
+  // Core reset with core_clk stopped
+
+  task automatic run_core_reset_clock_stopped();
+    packet_t results[8];
+    logic [7:0] seen;
+    logic [31:0] end_word;
+    longint stop_ps;
+
+    note("core reset with core_clk stopped: load the reference, then stop core_clk and pkt_clk");
+    send_reference(5, 256);
+    wait_reference_loaded();
+    stop_core_clock();
+    stop_ps = now_ps();
+
+    // Assert and release the reset inside the stop, with ts_clk running
+    #200.0;
+    assert_reset(0);
+    #400.0;
+    if (pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0)
+      fail("packet ports are not quiet in a core reset with core_clk stopped");
+    note("core reset with core_clk stopped: release");
+
+    // Restart 900 ns after the release, so that the stop outlasts the time side's own link reset
+    fork
+      release_reset(0);
+      begin
+        #900.0;
+        start_core_clock();
+        note($sformatf("core reset with core_clk stopped: core_clk restarts after %0.2f ns stopped",
+                       (now_ps() - stop_ps) / 1000.0 + core_period / 2.0));
+      end
+    join
+
+    // Load the reference again, since the reset cleared it
+    check_register(CORRELATOR, 8'h01, 0, "reference loaded after a core reset with core_clk stopped");
+    send_reference(5, 256);
+    wait_reference_loaded();
+
+    // A pass into the idle block must end, with its stamp at the derived edge
+    send_detect(8'hFF);
+    collect_pass(results, seen, end_word, 20000);
+    expect_equal("pass end word after a core reset with core_clk stopped", end_word, 32'h0000_00FF);
+    expect_equal("results after a core reset with core_clk stopped", seen, 8'hFF);
+    for (int b = 0; b < 8; b++) check_empty_result(results[b], 0);
+  endtask
+
   // Run selection
 
   initial begin : watchdog
@@ -1599,7 +1664,10 @@ module sextans_ssb_tb;
     case (test_name)
       "workload": run_workload();
       "case":     run_case(case_name);
-      "core_reset": run_core_reset();
+      "core_reset": begin
+        run_core_reset();
+        run_core_reset_clock_stopped();
+      end
       "pkt_reset": run_pkt_reset();
       "rx_reset": run_rx_reset();
       "ts_reset": run_ts_reset();
