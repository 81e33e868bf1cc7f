--- a/rtl/top/adc_capture.sv
+++ b/rtl/top/adc_capture.sv
@@ -16,6 +16,9 @@
   logic        slice_valid;
   logic [47:0] slice_data;
 
+  enable_stable_at_adc_edge: assert property (@(posedge clk) disable iff (!rst_n)
+    (adc_count == 4'd7) |=> $stable(adc_enable));
+
   // Pin registers beside the macro
   always_ff @(posedge adc_clk or negedge rst_n) begin
     if (!rst_n) begin
