deliberate test bug: the time reset synchronizer is tied out of reset again, as in release 1.0

--- a/build/sextans_ssb_eco/source/rtl/ssb_timestamp.sv
+++ b/build/sextans_ssb_eco/source/rtl/ssb_timestamp.sv
@@ -167,7 +167,7 @@
   // the core side's wait.
   ssb_sync u_time_reset_sync (
     .clk     (clk),
-    .rst_n   (rst_n),
+    .rst_n   (1'b1),
     .data_in (time_link_up),
     .data_out(time_up_core)
   );
