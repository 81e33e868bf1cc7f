--- a/tb/lullaby_tb.sv
+++ b/tb/lullaby_tb.sv
@@ -11,8 +11,12 @@
 
   // Ports
   logic        clk = 1'b0;
-  logic        rst_n = 1'b0;
-  logic        axi_aresetn = 1'b0;
+  // Both resets start high, so that power-up pulls them low with an edge. A
+  // simulator that starts the registers from random values otherwise never
+  // clears the AXI synchronizer, because axi_clk is stopped while both resets
+  // are low.
+  logic        rst_n = 1'b1;
+  logic        axi_aresetn = 1'b1;
   wire         axi_aclk;
 
   logic [17:0] s_axi_awaddr = '0;
@@ -747,18 +751,24 @@
       error("sensor_sync or sensor_line unknown");
   endfunction
 
+  // The monitors start with the first reset, because before it the outputs
+  // show whatever the registers started with.
+  bit reset_applied = 0;
+
   // Cycle tick
   always @(posedge clk) begin
     #(period_ns / 4.0);
     cycle++;
     axi_phase = axi_aclk === 1'b1;
-    monitor_step();
-    sensor_step();
-    result_step();
-    if (axi_phase)
-      axi_drive();
-    else
-      axi_sample();
+    if (reset_applied) begin
+      monitor_step();
+      sensor_step();
+      result_step();
+      if (axi_phase)
+        axi_drive();
+      else
+        axi_sample();
+    end
     if (cycle > max_cycles) begin
       error($sformatf("watchdog: %0d cycles", max_cycles));
       finish_run();
@@ -785,6 +795,7 @@
     last_sync = -1;
     rst_n = 1'b0;
     axi_aresetn = 1'b0;
+    reset_applied = 1;
     stream_on = 0;
     sensor_armed = 0;
     ctrl_written = '0;
Only in base3/tb: lullaby_tb.sv.orig
