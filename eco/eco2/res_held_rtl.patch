diff -ru a/rtl/top/lullaby_top_body.svh b/rtl/top/lullaby_top_body.svh
--- a/rtl/top/lullaby_top_body.svh
+++ b/rtl/top/lullaby_top_body.svh
@@ -248,7 +248,9 @@
     .line_length         (line_length),
     .writer_storing      (writer_storing),
     .overrun             (overrun),
-    .result_count        (result_count)
+    .result_count        (result_count),
+    .res_valid           (res_valid),
+    .res_ready           (res_ready)
   );
 
   prog_broadcast u_broadcast (
diff -ru a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -46,7 +46,9 @@
   output logic [AddressBits:0] line_length,
   input  logic        writer_storing,
   input  logic [31:0] overrun,
-  input  logic [3:0]  result_count
+  input  logic [3:0]  result_count,
+  input  logic        res_valid,
+  input  logic        res_ready
 );
 
   localparam logic [1:0] RespOkay = 2'b00;
@@ -88,6 +90,7 @@
   logic [GroupBits-1:0] active_groups;
   logic        waiting_pe;
   logic        waiting_stage;
+  logic        res_held;
 
   // Decode
   assign in_top = (request_addr[17:5] == 13'd0);
@@ -169,11 +172,22 @@
 
   assign line_length = {active_groups, 2'b00};
 
+  // Receiver hold-off, kept until START clears the stream path. The clear wins over a set in the same
+  // cycle, so a START issued while a word is held off reads 0 afterwards.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      res_held <= 1'b0;
+    else if (stream_clear)
+      res_held <= 1'b0;
+    else if (res_valid && !res_ready)
+      res_held <= 1'b1;
+  end
+
   always_comb begin
     case (register_index)
       RegCtrl:    register_value = {30'd0, adc_enable, stream_enable};
       RegLineLen: register_value = 32'({line_groups, 2'b00});
-      RegStatus:  register_value = {20'd0, result_count, 3'd0, writer_storing, pe_running};
+      RegStatus:  register_value = {20'd0, result_count, 2'd0, res_held, writer_storing, pe_running};
       RegOverrun: register_value = overrun;
       default:    register_value = 32'd0;
     endcase
