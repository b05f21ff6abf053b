deliberate test bug: the SSS shift adjustment resets to 0 again, as in release 1.1

--- a/build/sextans_ssb_eco12/source/rtl/ssb_correlator.sv
+++ b/build/sextans_ssb_eco12/source/rtl/ssb_correlator.sv
@@ -173,8 +173,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      // +10 keeps every bin of a settled buffer within the store for a full-scale 5-bit reference
-      shift_adjust <= 6'd10;
+      shift_adjust <= '0;
       threshold <= 10'd53;
     end else if (reg_req && reg_write && idle) begin
       if (reg_addr == 8'h00) begin
