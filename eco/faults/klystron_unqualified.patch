deliberate test bug: the klystron saturation event samples its overflow flops
in every cycle, without the load of K, so a clipped K held in the output
stage sets SATURATED again after a clear, while frozen and in idle cycles

--- a/rtl/cem_klystron.sv
+++ b/rtl/cem_klystron.sv
@@ -253,7 +253,7 @@
     if (!rst_n) begin
       saturation_event <= 1'b0;
     end else begin
-      saturation_event <= stage_valid[8] & (real_overflow | imag_overflow);
+      saturation_event <= real_overflow | imag_overflow;
     end
   end
 
