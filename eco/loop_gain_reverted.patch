deliberate test bug: the loop gain resets to 16 again, as in release 1.1

--- a/build/sextans_ssb_eco12/source/rtl/ssb_accumulator.sv
+++ b/build/sextans_ssb_eco12/source/rtl/ssb_accumulator.sv
@@ -193,8 +193,7 @@
         if (!rst_n) begin
             forget_shift <= 3'd3;
             loop_enable <= 1'b1;
-            // 3 is 0.44 of the gain that corrects a phase error in one step at the reset period
-            loop_gain <= 8'd3;
+            loop_gain <= 8'd16;
         end else begin
             forget_shift <= reg_wdata[2:0];
             loop_enable <= reg_wdata[8];
