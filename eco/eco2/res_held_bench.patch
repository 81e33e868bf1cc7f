--- a/tb/lullaby_tb.sv
+++ b/tb/lullaby_tb.sv
@@ -2037,6 +2037,285 @@
              unreachable);
   endtask
 
+  // STATUS bit 5, RES_HELD
+
+  function automatic void check_res_held(logic [31:0] status, bit held, string when);
+    if (status[7:6] !== 2'b00)
+      error($sformatf("STATUS %08h %s: bits 7:6 not 0", status, when));
+    if (status[5] !== held)
+      error($sformatf("STATUS %08h %s: RES_HELD %b, expected %0d", status, when, status[5], held));
+  endfunction
+
+  task automatic expect_res_held(bit held, string when);
+    logic [31:0] status;
+    read_value(REG_STATUS, status);
+    check_res_held(status, held, when);
+  endtask
+
+  // Receiver off until a word waits at the port
+  task automatic hold_off_word(int limit = 2000);
+    longint start = cycle;
+    ready_mode = READY_LOW;
+    while (!(res_valid === 1'b1 && !res_ready) && cycle - start < limit)
+      @(core_tick);
+    if (res_valid !== 1'b1 || res_ready)
+      error($sformatf("no result word held off at the port after %0d cycles", limit));
+  endtask
+
+  // Receiver ready one cycle in five, with STATUS read back to back. Once
+  // PE 3 waits for credits, the six-cycle credit loop keeps one word or credit
+  // in flight, so the FIFO holds 7 words and never 8. Every read taken after
+  // the first held cycle must see RES_HELD.
+  task automatic trickle_results(int cycles);
+    int          read_id = -1;
+    int          reads = 0;
+    int          most = 0;
+    int          at_seven = 0;
+    int          held_reads = 0;
+    int          missed = 0;
+    longint      first_held = -1;
+    logic [31:0] status;
+
+    for (int i = 0; i < cycles || read_id >= 0; i++) begin
+      ready_mode = i % 5 == 0 ? READY_ALWAYS : READY_LOW;
+      if (read_id >= 0 && request_state[read_id] != REQUEST_PENDING) begin
+        status = response_data[read_id];
+        if (response_code[read_id] !== RESP_OKAY) begin
+          error($sformatf("STATUS read with the receiver ready one cycle in five: %s", response_name(response_code[read_id])));
+        end else begin
+          if (int'(status[11:8]) > most)
+            most = int'(status[11:8]);
+          if (status[11:8] == 4'd7)
+            at_seven++;
+          if (status[11:8] > 4'd7)
+            error($sformatf("STATUS %08h with the receiver ready one cycle in five: %0d words in the FIFO", status, status[11:8]));
+          if (status[7:6] !== 2'b00)
+            error($sformatf("STATUS %08h with the receiver ready one cycle in five: bits 7:6 not 0", status));
+          if (first_held >= 0 && accept_cycle[read_id] > first_held) begin
+            held_reads++;
+            if (status[5] !== 1'b1) begin
+              if (missed == 0)
+                error($sformatf("STATUS %08h with the receiver ready one cycle in five: RES_HELD %b, expected 1", status, status[5]));
+              missed++;
+            end
+          end
+        end
+        read_id = -1;
+      end
+      if (read_id < 0 && i < cycles) begin
+        read_id = post_read(REG_STATUS);
+        reads++;
+      end
+      @(core_tick);
+      if (first_held < 0 && res_valid === 1'b1 && !res_ready)
+        first_held = cycle;
+    end
+
+    $display("res_held: receiver ready one cycle in five for %0d cycles, %0d STATUS reads, at most %0d words in the FIFO, 7 words in %0d reads",
+             cycles, reads, most, at_seven);
+    if (first_held < 0)
+      error("no word held off with the receiver ready one cycle in five");
+    if (missed > 0)
+      error($sformatf("RES_HELD clear in %0d of the %0d reads taken after the first held cycle", missed, held_reads));
+    if (most < 7)
+      error($sformatf("the FIFO held at most %0d words, so PE 3 never waited for a credit", most));
+  endtask
+
+  // Every RES_HELD case runs the simple case from power-up, also behind
+  // another case in the same run
+  task automatic res_held_power_up();
+    load_case("simple");
+    max_cycles = cycle + 20000;
+    check_mode = CHECK_EXACT;
+    ready_mode = READY_ALWAYS;
+    ready_limit = -1;
+    power_up();
+  endtask
+
+  // res_ready low while results come
+  task automatic test_res_held_low();
+    res_held_power_up();
+    expect_res_held(0, "after power-up");
+    run_setup(0);
+    start_stream();
+    wait_results(40, 4000);
+    expect_res_held(0, "with the receiver always ready");
+
+    hold_off_word();
+    expect_res_held(1, "with res_ready held low");
+    ready_mode = READY_ALWAYS;
+    wait_results(expect_count, 20000);
+    check_final_count();
+  endtask
+
+  task automatic start_trickle();
+    res_held_power_up();
+    run_setup(0);
+    start_stream();
+    wait_results(8, 4000);
+    expect_res_held(0, "before the receiver slows down");
+    trickle_results(1200);
+  endtask
+
+  // A receiver that never lets the FIFO fill
+  task automatic test_res_held_trickle();
+    start_trickle();
+    ready_mode = READY_ALWAYS;
+  endtask
+
+  // The same, then the receiver drained: the bit stays set
+  task automatic test_res_held_drain();
+    logic [31:0] status;
+
+    start_trickle();
+    ready_mode = READY_ALWAYS;
+    wait_results(expect_count, 20000);
+    check_final_count();
+    stop_stream();
+    wait_quiet(100);
+    read_value(REG_STATUS, status);
+    check_res_held(status, 1, "with the receiver drained");
+    if (status[11:8] !== 4'd0)
+      error($sformatf("STATUS %08h with the receiver drained: %0d words in the FIFO", status, status[11:8]));
+  endtask
+
+  // START while the receiver holds words off, and goes on holding off. The
+  // stream is stopped first, so that no word can reach the FIFO after START
+  // empties it. We take n+3 as the last cycle in which the FIFO still holds
+  // its words, which is where the set and the clear of RES_HELD meet.
+  task automatic test_res_held_start();
+    int          start_id;
+    longint      start_cycle;
+    logic [31:0] status;
+
+    res_held_power_up();
+    run_setup(0);
+    start_stream();
+    wait_results(40, 4000);
+
+    // words held in the FIFO with the stream stopped
+    hold_off_word();
+    stop_stream();
+    wait_cycles(200);
+    read_value(REG_STATUS, status);
+    check_res_held(status, 1, "with words held off before START");
+    if (status[11:8] === 4'd0)
+      error($sformatf("STATUS %08h: no word in the FIFO before START", status));
+    close_results();
+
+    // START, with a word held off up to the clear cycle
+    start_id = post_write(REG_CMD, CMD_START);
+    while (accept_cycle[start_id] < 0 && request_state[start_id] == REQUEST_PENDING)
+      @(core_tick);
+    // cycle n of the write, the one after the cycle that its handshake edge starts
+    start_cycle = accept_cycle[start_id] + 1;
+    while (cycle < start_cycle + 8) begin
+      @(core_tick);
+      if (cycle >= start_cycle && cycle <= start_cycle + 3 && (res_valid !== 1'b1 || res_ready))
+        error($sformatf("no word held off in cycle n+%0d after the START write", cycle - start_cycle));
+      if (cycle > start_cycle + 3 && res_valid !== 1'b0)
+        error($sformatf("res_valid %b in cycle n+%0d, after START emptied the FIFO", res_valid, cycle - start_cycle));
+    end
+    wait_request(start_id);
+    if (response_code[start_id] !== RESP_OKAY)
+      error($sformatf("START write: %s", response_name(response_code[start_id])));
+    read_value(REG_STATUS, status);
+    check_res_held(status, 0, "after START met a held word in its clear cycle");
+    if (status[11:8] !== 4'd0)
+      error($sformatf("STATUS %08h after START: %0d words in the FIFO", status, status[11:8]));
+
+    // nothing new arrives, so the bit stays clear
+    for (int i = 0; i < 200; i++) begin
+      @(core_tick);
+      if (res_valid !== 1'b0)
+        error($sformatf("res_valid %b after START with the stream stopped", res_valid));
+    end
+    expect_res_held(0, "200 cycles after START, receiver still holding off");
+    ready_mode = READY_ALWAYS;
+  endtask
+
+  // Core reset alone in mid-traffic with a word held off, ending in either
+  // core cycle of an axi_clk period, and STATUS read as the pin rises
+  task automatic test_res_held_core_reset();
+    int id;
+
+    res_held_power_up();
+    run_setup(0);
+    for (int late = 0; late < 2; late++) begin
+      write_expect(REG_LINE_LEN, line_length);
+      start_stream();
+      wait_results(20, 4000);
+      hold_off_word();
+      expect_res_held(1, "with a word held off");
+
+      close_results();
+      stream_on = 0;
+      sensor_armed = 0;
+      pulse_reset(1, CORE_RESET_MIN_CYCLES, late);
+      id = post_read(REG_STATUS);
+      axi_present();
+      check_first_response(id, 32'h0, "STATUS read after a core reset");
+      if (res_valid !== 1'b0)
+        error($sformatf("res_valid %b after a core reset", res_valid));
+      ready_mode = READY_ALWAYS;
+    end
+  endtask
+
+  // AXI reset alone in mid-traffic after a hold-off, ending in either core
+  // cycle of an axi_clk period. The receiver is ready throughout, so nothing
+  // can set the bit again.
+  task automatic test_res_held_axi_reset();
+    int id;
+
+    res_held_power_up();
+    run_setup(0);
+    start_stream();
+    wait_results(20, 4000);
+    hold_off_word();
+    ready_mode = READY_ALWAYS;
+    wait_results(60, 4000);
+    expect_res_held(1, "after a hold-off");
+
+    for (int late = 0; late < 2; late++) begin
+      pulse_reset(0, AXI_RESET_MIN_CYCLES, late);
+      id = post_read(REG_STATUS);
+      axi_present();
+      wait_request(id);
+      if (request_state[id] == REQUEST_DONE) begin
+        if (response_code[id] !== RESP_OKAY)
+          error($sformatf("STATUS read after an AXI reset, offered as the pin rises: %s", response_name(response_code[id])));
+        check_res_held(response_data[id], 1, "read as the AXI reset pin rises");
+        if (response_data[id][3:0] !== 4'hF)
+          error($sformatf("STATUS %08h after an AXI reset: PEs not running", response_data[id]));
+      end
+      wait_results(result_index + 20, 4000);
+    end
+    wait_results(expect_count, 20000);
+    check_final_count();
+  endtask
+
+  task automatic run_res_held(string name);
+    case (name)
+      "res_held": begin
+        test_res_held_low();
+        test_res_held_trickle();
+        test_res_held_drain();
+        test_res_held_start();
+        test_res_held_core_reset();
+        test_res_held_axi_reset();
+      end
+      "res_held_low":        test_res_held_low();
+      "res_held_trickle":    test_res_held_trickle();
+      "res_held_drain":      test_res_held_drain();
+      "res_held_start":      test_res_held_start();
+      "res_held_core_reset": test_res_held_core_reset();
+      "res_held_axi_reset":  test_res_held_axi_reset();
+      default:               error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  string then_name = "";
+
   // Main
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2060,9 +2339,19 @@
       "stalls":       test_stalls();
       "reset_width":  test_reset_width();
       "adc_enable":   test_adc_enable();
+      "res_held", "res_held_low", "res_held_trickle", "res_held_drain", "res_held_start", "res_held_core_reset",
+      "res_held_axi_reset": run_res_held(test_name);
       default:        error($sformatf("unknown test %s", test_name));
     endcase
 
+    // A second case behind the first, so that the cases of release 1.4 fit in
+    // the twelve runs that sign-off allows the bench
+    if ($value$plusargs("then=%s", then_name)) begin
+      wait_axi_idle(2000);
+      test_name = then_name;
+      run_res_held(then_name);
+    end
+
     wait_axi_idle(2000);
     finish_run();
   end
--- a/designs/lullaby_top.json
+++ b/designs/lullaby_top.json
@@ -74,7 +74,7 @@
       "+test=restart",
       "+test=datapath",
       "+test=stalls +seed=1",
-      "+test=reset_width",
+      "+test=reset_width +then=res_held",
       "+test=adc_enable"
     ]
   },
