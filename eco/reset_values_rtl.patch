Reset values of the SSS shift adjustment and the loop gain

--- a/rtl/ssb_correlator.sv
+++ b/rtl/ssb_correlator.sv
@@ -173,7 +173,8 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      shift_adjust <= '0;
+      // +10 keeps every bin of a settled buffer within the store for a full-scale 5-bit reference
+      shift_adjust <= 6'd10;
       threshold <= 10'd53;
     end else if (reg_req && reg_write && idle) begin
       if (reg_addr == 8'h00) begin
--- a/rtl/ssb_accumulator.sv
+++ b/rtl/ssb_accumulator.sv
@@ -193,7 +193,8 @@
         if (!rst_n) begin
             forget_shift <= 3'd3;
             loop_enable <= 1'b1;
-            loop_gain <= 8'd16;
+            // 3 is 0.44 of the gain that corrects a phase error in one step at the reset period
+            loop_gain <= 8'd3;
         end else begin
             forget_shift <= reg_wdata[2:0];
             loop_enable <= reg_wdata[8];
