deliberate test bug: a clipped sample wins over a write to ALIGN_STATUS in the same cycle,
planted in the patched copy that make eco-sat-src builds; the bench must fail

--- a/build/eco/sat_2_1/src/rtl/fhg_regs.sv
+++ b/build/eco/sat_2_1/src/rtl/fhg_regs.sv
@@ -341,10 +341,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       saturated <= 1'b0;
+    end else if (clipped) begin
+      saturated <= 1'b1;
     end else if (status_clear) begin
       saturated <= 1'b0;
-    end else begin
-      saturated <= saturated | clipped;
     end
   end
 
