--- a/rtl/top/adc_capture.sv
+++ b/rtl/top/adc_capture.sv
@@ -12,17 +12,31 @@
 );
 
   logic [47:0] captured;
+  logic        enable_held;
   logic        take;
   logic        slice_valid;
   logic [47:0] slice_data;
 
+  // ADC_EN held over the adc_clk edge
+  // The copy skips the core edge at which adc_clk rises (count 7 to 8), so the
+  // enable register below never reads a value that changes on its own edge.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      enable_held <= 1'b0;
+    else if (adc_count != 4'd7)
+      enable_held <= adc_enable;
+  end
+
+  enable_stable_at_adc_edge: assert property (@(posedge clk) disable iff (!rst_n)
+    (adc_count == 4'd7) |=> $stable(enable_held));
+
   // Pin registers beside the macro
   always_ff @(posedge adc_clk or negedge rst_n) begin
     if (!rst_n) begin
       adc_en <= 1'b0;
       captured <= 48'd0;
     end else begin
-      adc_en <= adc_enable;
+      adc_en <= enable_held;
       captured <= adc_dout;
     end
   end
