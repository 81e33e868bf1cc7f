--- a/designs/lullaby_top.json
+++ b/designs/lullaby_top.json
@@ -74,8 +74,8 @@
       "+test=restart",
       "+test=datapath",
       "+test=stalls +seed=1",
-      "+test=stalls +seed=2",
-      "+test=reset_width"
+      "+test=reset_width",
+      "+test=adc_enable"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/lullaby_tb.sv
+++ b/tb/lullaby_tb.sv
@@ -447,8 +447,28 @@
     lines_started = 0;
   endfunction
 
+  // ADC enable. Each CTRL write that changes ADC_EN is kept with the last
+  // sample that the model's table gives the old level, named by the tick of
+  // its sensor_sync cycle.
+  logic [31:0] enable_edges [DIVIDER];
+  bit          enable_tracking = 0;
+  bit          enable_initial = 0;
+  bit          adc_enable_written = 0;
+  logic [31:0] ctrl_written = '0;
+  longint      change_write [$];
+  int          change_count [$];
+  bit          change_level [$];
+  bit          change_stopped [$];
+  longint      change_last_old [$];
+  longint      last_result_sample = -1;
+  int          result_seen [MAX_RESULTS];
+
   function automatic void note_write_accepted(int id);
     if (request_address[id] == REG_CTRL && request_strobe[id] == 4'hF) begin
+      if (enable_tracking && request_data[id][1] != adc_enable_written)
+        note_enable_change(request_data[id][1], !stream_on);
+      adc_enable_written = request_data[id][1];
+      ctrl_written = request_data[id];
       if (request_data[id][0] && !stream_on) begin
         stream_on = 1;
         sensor_rearm();
@@ -581,6 +601,7 @@
     logic [31:0] primary;
     logic [31:0] second;
     bit [1:0]    allowed;
+    bit          high;
 
     result_index++;
     last_result_cycle = cycle;
@@ -640,6 +661,19 @@
         end
       end
 
+      // A sample that the sensor model did not count can only be one that
+      // the writer stored as the stream stopped, where ADC_EN has long been
+      // steady.
+      CHECK_ENABLE: begin
+        second = alternate_words[k];
+        high = sample_cycle[k] < 0 ? enable_level_now() : sample_high(sample_cycle[k]);
+        result_seen[k] = word === primary ? SEEN_HIGH : word === second ? SEEN_LOW : SEEN_OTHER;
+        last_result_sample = sample_cycle[k];
+        if (word !== (high ? primary : second))
+          error($sformatf("result %0d (sample of cycle %0d): %08h, expected %08h with the ADC %s", k, sample_cycle[k],
+                          word, high ? primary : second, enable_name(high)));
+      end
+
       default: error("unknown check mode");
     endcase
   endfunction
@@ -756,6 +790,8 @@
     axi_aresetn = 1'b0;
     stream_on = 0;
     sensor_armed = 0;
+    adc_enable_written = 0;
+    ctrl_written = '0;
     axi_forget_all();
     wait_cycles(12);
     close_results();
@@ -1593,17 +1629,318 @@
     end
   endtask
 
-  // Random res_ready stalls on the line-history program
+  // Random res_ready stalls on the line-history program, with this seed and
+  // the next one in turn
   task automatic test_stalls();
     load_case("stalls");
-    max_cycles = 60000;
-    ready_mode = READY_RANDOM;
-    ready_pct = seed % 2 ? 50 : 30;
+    for (int pass = 0; pass < 2; pass++) begin
+      void'($urandom(seed + pass));
+      max_cycles = cycle + 60000;
+      ready_mode = READY_RANDOM;
+      ready_pct = (seed + pass) % 2 ? 50 : 30;
+      power_up();
+      run_setup(0);
+      start_stream();
+      wait_results(expect_count, 40000);
+      check_final_count();
+      $display("stalls: seed %0d, %0d results", seed + pass, result_index);
+    end
+  endtask
+
+  // ADC enable: helpers
+
+  // Divider count of the cycle that starts at a tick's clock edge, from the
+  // last sensor_sync
+  function automatic int divider_count(longint tick);
+    return int'((((tick - sync_phase) % DIVIDER) + DIVIDER + SYNC_COUNT) % DIVIDER);
+  endfunction
+
+  // A write is in the second core cycle after its handshake edge, which is
+  // the cycle of the tick after the one that takes it.
+  function automatic void note_enable_change(bit level, bit stopped);
+    longint write_cycle = cycle + 1;
+    int     count = divider_count(write_cycle);
+    longint last_old = write_cycle + longint'(enable_edges[count][31:16]);
+
+    if (divider_count(last_old) != SYNC_COUNT || enable_edges[count][15:0] != enable_edges[count][31:16] + DIVIDER)
+      error($sformatf("edge table row %0d (%08h) does not end at a sample edge", count, enable_edges[count]));
+    change_write.push_back(write_cycle);
+    change_count.push_back(count);
+    change_level.push_back(level);
+    change_stopped.push_back(stopped);
+    change_last_old.push_back(last_old);
+    if (verbose)
+      $display("%0d: ADC_EN %0d in a cycle with count %0d, old level until the sample of cycle %0d", cycle, level,
+               count, last_old);
+  endfunction
+
+  // Some simulators pad the shorter string of a ?: with blanks, so names come from here.
+  function automatic string enable_name(bit high);
+    if (high)
+      return "enabled";
+    return "disabled";
+  endfunction
+
+  function automatic bit sample_high(longint tick);
+    bit level = enable_initial;
+    foreach (change_last_old[i]) begin
+      if (change_last_old[i] < tick)
+        level = change_level[i];
+    end
+    return level;
+  endfunction
+
+  function automatic bit enable_level_now();
+    return change_level.size() > 0 ? change_level[change_level.size() - 1] : enable_initial;
+  endfunction
+
+  function automatic void forget_changes(bit level);
+    enable_initial = level;
+    change_write.delete();
+    change_count.delete();
+    change_level.delete();
+    change_stopped.delete();
+    change_last_old.delete();
+  endfunction
+
+  // A write's cycle is the second core cycle of an axi_aclk period, so its
+  // count has the parity of the counts of those cycles.
+  function automatic bit count_reachable(int count);
+    int second_cycle_count = divider_count(axi_phase ? cycle + 1 : cycle);
+    return ((count ^ second_cycle_count) & 1) == 0;
+  endfunction
+
+  // Ticks from posting a write in the second core cycle of an axi_aclk period
+  // to its handshake, with the slave idle
+  int write_latency = -1;
+
+  task automatic measure_write_latency();
+    int     id;
+    longint posted;
+    do
+      @(core_tick);
+    while (axi_phase);
+    posted = cycle;
+    id = post_write(REG_CTRL, ctrl_written);
+    wait_request(id);
+    write_latency = int'(accept_cycle[id] - posted);
+    $display("adc_enable: a CTRL write posted in cycle %0d is taken %0d cycles later", posted, write_latency);
+  endtask
+
+  // A CTRL write that the core takes in a cycle with the given count
+  task automatic write_in_count(logic [31:0] data, int count);
+    int id;
+    do
+      @(core_tick);
+    while (axi_phase || divider_count(cycle + write_latency + 1) != count);
+    id = post_write(REG_CTRL, data);
+    wait_request(id);
+    if (request_state[id] == REQUEST_DONE && response_code[id] !== RESP_OKAY)
+      error($sformatf("CTRL write %08h: %s", data, response_name(response_code[id])));
+    else if (divider_count(accept_cycle[id] + 1) != count)
+      error($sformatf("CTRL write meant for count %0d taken in a cycle with count %0d", count,
+                      divider_count(accept_cycle[id] + 1)));
+  endtask
+
+  // Stop the stream with ADC_EN as it is, so that a sample stored as it stops
+  // has the level that the pin has held.
+  task automatic stop_and_close();
+    write_expect(REG_CTRL, ctrl_written & CTRL_ADC_EN);
+    wait_quiet(100);
+    close_results();
+  endtask
+
+  task automatic wait_sample_result(longint tick, int limit);
+    longint start = cycle;
+    while (last_result_sample < tick && cycle - start < limit)
+      @(core_tick);
+    if (last_result_sample < tick)
+      error($sformatf("no result of the sample of cycle %0d after %0d cycles", tick, limit));
+  endtask
+
+  // Stored group whose sample is that of a tick, as its first pixel
+  function automatic int group_of(longint tick);
+    for (int k = 0; k + 3 < result_index && k + 3 < expect_count; k += 4) begin
+      if (sample_cycle[k] == tick)
+        return k;
+    end
+    return -1;
+  endfunction
+
+  function automatic int group_seen(int k);
+    for (int c = 1; c < 4; c++) begin
+      if (result_seen[k + c] != result_seen[k])
+        return SEEN_OTHER;
+    end
+    return result_seen[k];
+  endfunction
+
+  function automatic string sample_name(longint tick);
+    int k = group_of(tick);
+    if (k < 0)
+      return $sformatf("%0d (not stored)", tick);
+    return $sformatf("%0d (pixels %0d to %0d)", tick, k, k + 3);
+  endfunction
+
+  // One change against the results: the last sample with the old level and
+  // the first with the new one, as the model's table puts them, and the
+  // first stored sample after the write that shows the new level.
+  bit covered [2][2][DIVIDER];
+
+  function automatic void check_change(int i);
+    longint write_cycle = change_write[i];
+    int     count = change_count[i];
+    bit     level = change_level[i];
+    longint last_old = change_last_old[i];
+    longint first_new = write_cycle + longint'(enable_edges[count][15:0]);
+    int     new_seen = level ? SEEN_HIGH : SEEN_LOW;
+    int     old_seen = level ? SEEN_LOW : SEEN_HIGH;
+    longint seen = -1;
+    longint first_stored = -1;
+    string  mode = "running";
+    string  action = "clear";
+    string  what = "last enabled sample";
+    longint expected = level ? first_new : last_old;
+
+    if (change_stopped[i])
+      mode = "stopped";
+    if (level) begin
+      action = "set  ";
+      what = "first enabled sample";
+    end
+
+    for (int k = 0; k + 3 < result_index && k + 3 < expect_count; k += 4) begin
+      if (sample_cycle[k] <= write_cycle)
+        continue;
+      if (first_stored < 0)
+        first_stored = sample_cycle[k];
+      if (group_seen(k) == new_seen) begin
+        seen = sample_cycle[k];
+        break;
+      end
+    end
+
+    $display("adc_enable %s %s count %2d: write in cycle %0d, EN at edge n+%0d; last %s sample %s, first %s sample %s",
+             mode, action, count, write_cycle, last_old - write_cycle, enable_name(!level), sample_name(last_old),
+             enable_name(level), sample_name(first_new));
+    covered[change_stopped[i]][level][count] = 1;
+
+    if (first_stored < 0) begin
+      error($sformatf("%s: no sample stored after the write in cycle %0d", what, write_cycle));
+    end else if (seen < 0) begin
+      error($sformatf("%s: no stored sample after the write in cycle %0d shows the ADC %s", what, write_cycle,
+                      enable_name(level)));
+    end else if (group_of(last_old) >= 0) begin
+      if (group_seen(group_of(last_old)) != old_seen || seen != first_new)
+        error($sformatf("%s after the write in cycle %0d (count %0d): the sample of cycle %0d, expected %0d", what,
+                        write_cycle, count, level ? seen : seen - DIVIDER, expected));
+    end else if (seen != first_stored || seen < first_new) begin
+      error($sformatf("%s after the write in cycle %0d (count %0d): the stream starts at the sample of cycle %0d and shows the new level from %0d, expected it from %0d",
+                      what, write_cycle, count, first_stored, seen, first_new));
+    end else begin
+      $display("adc_enable %s %s count %2d: %s lies before the first stored sample (cycle %0d), which shows the new level",
+               mode, action, count, what, first_stored);
+    end
+  endfunction
+
+  task automatic reset_sample_cycles();
+    for (int k = 0; k < MAX_PIXELS; k++)
+      sample_cycle[k] = -1;
+    for (int k = 0; k < MAX_RESULTS; k++)
+      result_seen[k] = SEEN_NONE;
+    last_result_sample = -1;
+  endtask
+
+  // ADC_EN set and cleared in every divider count that a write can have,
+  // first with the stream running and then with it stopped. With the stream
+  // stopped, the write that changes ADC_EN also sets STREAM_EN, since
+  // nothing is stored otherwise, and its first stored sample comes two sample
+  // edges later. Each write is checked by the samples on both sides of the
+  // change where they are stored, and every stored sample by its result.
+  task automatic test_adc_enable();
+    int     reachable = 0;
+    int     changes = 0;
+    string  unreachable = "";
+
+    load_case("adc_enable");
+    $readmemh("tests/cases/bench_adc_enable_edges.mem", enable_edges);
+    max_cycles = 30000;
     power_up();
     run_setup(0);
-    start_stream();
-    wait_results(expect_count, 40000);
-    check_final_count();
+    measure_write_latency();
+
+    // stream running: EN rises and falls again in each count
+    reset_sample_cycles();
+    write_expect(REG_CMD, CMD_START);
+    restart_results(0);
+    check_mode = CHECK_ENABLE;
+    forget_changes(0);
+    enable_tracking = 1;
+    write_expect(REG_CTRL, CTRL_STREAM_EN);
+    wait_cycles(2 * DIVIDER);
+    for (int count = 0; count < DIVIDER; count++) begin
+      if (!count_reachable(count))
+        continue;
+      for (int level = 1; level >= 0; level--) begin
+        write_in_count(CTRL_STREAM_EN | (level ? CTRL_ADC_EN : 32'h0), count);
+        changes++;
+        if (change_write.size() != changes) begin
+          error($sformatf("%0d changes of ADC_EN noted after %0d writes", change_write.size(), changes));
+          finish_run();
+        end
+        while (cycle < change_last_old[changes - 1] + 3 * DIVIDER)
+          @(core_tick);
+      end
+    end
+    wait_sample_result(change_last_old[changes - 1] + 2 * DIVIDER, 2000);
+    foreach (change_write[i])
+      check_change(i);
+    stop_and_close();
+    if (extra_results != 0)
+      error($sformatf("%0d results beyond the case's %0d", extra_results, expect_count));
+
+    // stream stopped: each change made by the write that starts it
+    for (int level = 1; level >= 0; level--) begin
+      for (int count = 0; count < DIVIDER; count++) begin
+        if (!count_reachable(count))
+          continue;
+        enable_tracking = 0;
+        write_expect(REG_CTRL, level ? 32'h0 : CTRL_ADC_EN);
+        wait_cycles(3 * DIVIDER);
+        reset_sample_cycles();
+        write_expect(REG_CMD, CMD_START);
+        restart_results(0);
+        forget_changes(!level);
+        enable_tracking = 1;
+        write_in_count(CTRL_STREAM_EN | (level ? CTRL_ADC_EN : 32'h0), count);
+        if (change_write.size() != 1) begin
+          error($sformatf("%0d changes of ADC_EN noted for one write", change_write.size()));
+          finish_run();
+        end
+        wait_sample_result(change_last_old[0] + 2 * DIVIDER, 2000);
+        check_change(0);
+        stop_and_close();
+      end
+    end
+    enable_tracking = 0;
+
+    // every count that a write can have, both ways, both stream states
+    for (int count = 0; count < DIVIDER; count++) begin
+      if (!count_reachable(count)) begin
+        unreachable = {unreachable, $sformatf(" %0d", count)};
+        continue;
+      end
+      reachable++;
+      for (int stopped = 0; stopped < 2; stopped++) begin
+        for (int level = 0; level < 2; level++) begin
+          if (!covered[stopped][level][count])
+            error($sformatf("ADC_EN never went %s in count %0d with the stream %s", enable_name(level), count,
+                            stopped ? "stopped" : "running"));
+        end
+      end
+    end
+    $display("adc_enable: writes in %0d of %0d divider counts; no write's cycle can have count%s", reachable, DIVIDER,
+             unreachable);
   endtask
 
   // Main
@@ -1628,6 +1965,7 @@
       "datapath":     test_datapath();
       "stalls":       test_stalls();
       "reset_width":  test_reset_width();
+      "adc_enable":   test_adc_enable();
       default:        error($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/lullaby_tb_pkg.sv
+++ b/tb/lullaby_tb_pkg.sv
@@ -79,6 +79,17 @@
   localparam int CHECK_EXACT = 0;
   localparam int CHECK_ZERO_FILL = 1;
   localparam int CHECK_SWEEP = 2;
+  localparam int CHECK_ENABLE = 3;
+
+  // What a result of the ADC enable run showed of its sample
+  localparam int SEEN_NONE = 0;
+  localparam int SEEN_LOW = 1;
+  localparam int SEEN_HIGH = 2;
+  localparam int SEEN_OTHER = 3;
+
+  // ADC divider: sensor_sync is high in the cycles with count 7
+  localparam int DIVIDER = 16;
+  localparam int SYNC_COUNT = 7;
 
   function automatic logic [17:0] pe_address(int pe, logic [11:0] word);
     return PE_BASE + PE_STRIDE * 18'(pe) + {4'b0000, word, 2'b00};
