Core reset clears the time reset synchronizer

--- a/rtl/ssb_timestamp.sv
+++ b/rtl/ssb_timestamp.sv
@@ -162,10 +162,12 @@
     end
   end
 
-  // See the time side's reset in core_clk
+  // See the time side's reset in core_clk. The core reset clears the stages,
+  // so that a time side reset missed while core_clk was stopped still opens
+  // the core side's wait.
   ssb_sync u_time_reset_sync (
     .clk     (clk),
-    .rst_n   (1'b1),
+    .rst_n   (rst_n),
     .data_in (time_link_up),
     .data_out(time_up_core)
   );
