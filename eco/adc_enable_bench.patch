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
@@ -447,8 +447,25 @@
     lines_started = 0;
   endfunction
 
+  // ADC enable. Every CTRL write is kept with the adc_clk edge at which the
+  // model's table puts its ADC_EN on the pin. A sample is named by the
+  // adc_clk edge at which the ADC takes it, one after its sensor_sync cycle.
+  logic [31:0] enable_edges [DIVIDER];
+  bit          enable_tracking = 0;
+  bit          enable_initial = 0;
+  logic [31:0] ctrl_written = '0;
+  longint      write_cycle [$];
+  int          write_count [$];
+  bit          write_level [$];
+  longint      write_edge [$];
+  longint      last_result_edge = -1;
+  int          result_seen [MAX_RESULTS];
+
   function automatic void note_write_accepted(int id);
     if (request_address[id] == REG_CTRL && request_strobe[id] == 4'hF) begin
+      if (enable_tracking)
+        note_ctrl_write(request_data[id][1]);
+      ctrl_written = request_data[id];
       if (request_data[id][0] && !stream_on) begin
         stream_on = 1;
         sensor_rearm();
@@ -581,6 +598,7 @@
     logic [31:0] primary;
     logic [31:0] second;
     bit [1:0]    allowed;
+    bit          high;
 
     result_index++;
     last_result_cycle = cycle;
@@ -640,6 +658,19 @@
         end
       end
 
+      // A sample that the sensor model did not count can only be one that
+      // the writer stored as the stream stopped, where ADC_EN has long been
+      // steady.
+      CHECK_ENABLE: begin
+        second = alternate_words[k];
+        high = sample_cycle[k] < 0 ? enable_level_now() : sample_high(sample_cycle[k] + 1);
+        result_seen[k] = word === primary ? SEEN_HIGH : word === second ? SEEN_LOW : SEEN_OTHER;
+        last_result_edge = sample_cycle[k] + 1;
+        if (word !== (high ? primary : second))
+          error($sformatf("result %0d (sample at edge %0d): %08h, expected %08h with the ADC %s", k,
+                          sample_cycle[k] + 1, word, high ? primary : second, enable_name(high)));
+      end
+
       default: error("unknown check mode");
     endcase
   endfunction
@@ -756,6 +787,7 @@
     axi_aresetn = 1'b0;
     stream_on = 0;
     sensor_armed = 0;
+    ctrl_written = '0;
     axi_forget_all();
     wait_cycles(12);
     close_results();
@@ -1593,17 +1625,405 @@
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
+  // Divider count of a cycle, from the last sensor_sync
+  function automatic int divider_count(longint tick);
+    return int'((((tick - sync_phase) % DIVIDER) + DIVIDER + SYNC_COUNT) % DIVIDER);
+  endfunction
+
+  // A write is in the cycle after the one that its handshake edge starts,
+  // which is the cycle of the next tick.
+  function automatic void note_ctrl_write(bit level);
+    longint n = cycle + 1;
+    int     count = divider_count(n);
+    longint adc_edge = n + longint'(enable_edges[count][31:16]);
+
+    if (divider_count(adc_edge - 1) != SYNC_COUNT || enable_edges[count][15:0] != enable_edges[count][31:16] + DIVIDER)
+      error($sformatf("edge table row %0d (%08h) does not give an adc_clk edge", count, enable_edges[count]));
+    write_cycle.push_back(n);
+    write_count.push_back(count);
+    write_level.push_back(level);
+    write_edge.push_back(adc_edge);
+    if (verbose)
+      $display("%0d: CTRL write in cycle %0d (count %0d), ADC_EN %0d on the pin from edge %0d", cycle, n, count, level,
+               adc_edge);
+  endfunction
+
+  // A later write that reaches the same adc_clk edge replaces an earlier one.
+  function automatic bit sample_high(longint adc_edge);
+    bit level = enable_initial;
+    foreach (write_edge[i]) begin
+      if (write_edge[i] < adc_edge)
+        level = write_level[i];
+    end
+    return level;
+  endfunction
+
+  function automatic bit enable_level_now();
+    return write_level.size() > 0 ? write_level[write_level.size() - 1] : enable_initial;
+  endfunction
+
+  function automatic void forget_writes(bit level);
+    enable_initial = level;
+    write_cycle.delete();
+    write_count.delete();
+    write_level.delete();
+    write_edge.delete();
+  endfunction
+
+  // Some simulators pad the shorter string of a ?: with blanks, so names come from here.
+  function automatic string enable_name(bit high);
+    if (high)
+      return "enabled";
+    return "disabled";
+  endfunction
+
+  function automatic string seen_name(int state);
+    case (state)
+      SEEN_HIGH: return "enabled";
+      SEEN_LOW:  return "disabled";
+      SEEN_NONE: return "without a result";
+      default:   return "neither word";
+    endcase
+  endfunction
+
+  function automatic string mode_name(int mode);
+    case (mode)
+      0:       return "running";
+      1:       return "stopped, ADC_EN first";
+      default: return "stopped, one write";
+    endcase
+  endfunction
+
+  // A write's cycle is the second core cycle of an axi_aclk period, so its
+  // count has the parity of the counts of those cycles.
+  function automatic bit count_reachable(int count);
+    int second_cycle_count = divider_count(axi_phase ? cycle + 1 : cycle);
+    return ((count ^ second_cycle_count) & 1) == 0;
+  endfunction
+
+  // Cycles from posting a write in the second core cycle of an axi_aclk
+  // period to its handshake, with the slave idle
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
+  // CTRL writes posted together, the first taken in a cycle with the given
+  // count and the others in the transfers behind it
+  task automatic write_in_count(logic [31:0] data [$], int count);
+    int ids [$];
+    do
+      @(core_tick);
+    while (axi_phase || divider_count(cycle + write_latency + 1) != count);
+    foreach (data[i])
+      ids.push_back(post_write(REG_CTRL, data[i]));
+    foreach (ids[i]) begin
+      wait_request(ids[i]);
+      if (request_state[ids[i]] == REQUEST_DONE && response_code[ids[i]] !== RESP_OKAY)
+        error($sformatf("CTRL write %08h: %s", data[i], response_name(response_code[ids[i]])));
+    end
+    if (divider_count(accept_cycle[ids[0]] + 1) != count)
+      error($sformatf("CTRL write meant for count %0d taken in a cycle with count %0d", count,
+                      divider_count(accept_cycle[ids[0]] + 1)));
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
+  // Results up to the sample at an edge, and at least the given count of them
+  task automatic wait_edge_result(longint adc_edge, int count, int limit);
+    longint start = cycle;
+    while ((last_result_edge < adc_edge || result_index < count) && cycle - start < limit)
+      @(core_tick);
+    if (last_result_edge < adc_edge || result_index < count)
+      error($sformatf("%0d results, the last of the sample at edge %0d, after %0d cycles; waited for %0d and edge %0d",
+                      result_index, last_result_edge, limit, count, adc_edge));
+  endtask
+
+  task automatic wait_written_edge(int offset);
+    while (cycle < write_edge[write_edge.size() - 1] + offset)
+      @(core_tick);
+  endtask
+
+  task automatic reset_samples();
+    for (int k = 0; k < MAX_PIXELS; k++)
+      sample_cycle[k] = -1;
+    for (int k = 0; k < MAX_RESULTS; k++)
+      result_seen[k] = SEEN_NONE;
+    last_result_edge = -1;
+  endtask
+
+  // First pixel of the stored group sampled at an edge
+  function automatic int group_of(longint adc_edge);
+    for (int k = 0; k + 3 < result_index && k + 3 < expect_count; k += 4) begin
+      if (sample_cycle[k] + 1 == adc_edge)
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
+  function automatic string sample_name(longint adc_edge);
+    int k = group_of(adc_edge);
+    if (k < 0)
+      return $sformatf("%0d (not stored)", adc_edge);
+    return $sformatf("%0d (pixels %0d to %0d)", adc_edge, k, k + 3);
+  endfunction
+
+  // One write that changes ADC_EN against the results: the last sample with
+  // the old level and the first with the new one, as the model's table puts
+  // them, and the first stored sample after the write that shows the new
+  // level.
+  bit covered [3][2][DIVIDER];
+  bit covered_pair [DIVIDER];
+
+  function automatic void check_change(int i, int mode);
+    longint n = write_cycle[i];
+    int     count = write_count[i];
+    bit     level = write_level[i];
+    longint last_old = write_edge[i];
+    longint first_new = n + longint'(enable_edges[count][15:0]);
+    int     new_seen = level ? SEEN_HIGH : SEEN_LOW;
+    int     old_seen = level ? SEEN_LOW : SEEN_HIGH;
+    longint seen = -1;
+    longint first_stored = -1;
+    string  action = "clear";
+    string  what = "last enabled sample";
+    longint expected = last_old;
+
+    if (level) begin
+      action = "set  ";
+      what = "first enabled sample";
+      expected = first_new;
+    end
+    for (int k = 0; k + 3 < result_index && k + 3 < expect_count; k += 4) begin
+      if (sample_cycle[k] < n)
+        continue;
+      if (first_stored < 0)
+        first_stored = sample_cycle[k] + 1;
+      if (group_seen(k) == new_seen) begin
+        seen = sample_cycle[k] + 1;
+        break;
+      end
+    end
+
+    $display("adc_enable %s %s count %2d: write in cycle %0d, EN at edge n+%0d; last %s sample %s, first %s sample %s",
+             mode_name(mode), action, count, n, last_old - n, enable_name(!level), sample_name(last_old),
+             enable_name(level), sample_name(first_new));
+    covered[mode][level][count] = 1;
+
+    if (first_stored < 0) begin
+      error($sformatf("%s: no sample stored after the write in cycle %0d", what, n));
+    end else if (seen < 0) begin
+      error($sformatf("%s: no stored sample after the write in cycle %0d shows the ADC %s", what, n,
+                      enable_name(level)));
+    end else if (group_of(last_old) >= 0) begin
+      if (group_seen(group_of(last_old)) != old_seen || seen != first_new)
+        error($sformatf("%s after the write in cycle %0d (count %0d): the sample at edge %0d, expected %0d", what, n,
+                        count, level ? seen : seen - DIVIDER, expected));
+    end else if (seen != first_stored || seen < first_new) begin
+      error($sformatf("%s after the write in cycle %0d (count %0d): the stream starts at edge %0d and shows the new level from %0d, expected it from %0d",
+                      what, n, count, first_stored, seen, first_new));
+    end else begin
+      $display("adc_enable %s %s count %2d: %s lies before the first stored sample (edge %0d), which is %s",
+               mode_name(mode), action, count, what, first_stored, enable_name(level));
+    end
+  endfunction
+
+  // A set and a clear in consecutive transfers: the samples between them that
+  // see EN high, none where both reach the same adc_clk edge
+  function automatic void check_pair(int i);
+    longint first = write_edge[i] + DIVIDER;
+    longint last = write_edge[i + 1];
+    string  expected = "none";
+    string  seen = " none";
+    int     state;
+
+    if (last >= first)
+      expected = $sformatf("edges %0d to %0d", first, last);
+    for (longint adc_edge = write_edge[i] - DIVIDER; adc_edge <= write_edge[i + 1] + 2 * DIVIDER; adc_edge += DIVIDER) begin
+      if (group_of(adc_edge) < 0) begin
+        error($sformatf("set and clear in cycles %0d and %0d: the sample at edge %0d is not stored", write_cycle[i],
+                        write_cycle[i + 1], adc_edge));
+        continue;
+      end
+      state = group_seen(group_of(adc_edge));
+      if (state == SEEN_HIGH)
+        seen = seen == " none" ? $sformatf(" %0d", adc_edge) : {seen, $sformatf(" %0d", adc_edge)};
+      if ((state == SEEN_HIGH) != (adc_edge >= first && adc_edge <= last))
+        error($sformatf("set and clear in cycles %0d and %0d: the sample at edge %0d is %s, expected %s",
+                        write_cycle[i], write_cycle[i + 1], adc_edge, seen_name(state),
+                        enable_name(adc_edge >= first && adc_edge <= last)));
+    end
+    $display("adc_enable running pair count %2d: set in cycle %0d, clear in cycle %0d (count %0d), EN at edges %0d and %0d; enabled samples expected %s, seen%s",
+             write_count[i], write_cycle[i], write_cycle[i + 1], write_count[i + 1], write_edge[i], write_edge[i + 1],
+             expected, seen);
+    covered_pair[write_count[i]] = 1;
+  endfunction
+
+  // START, with the ADC settled at the given level, and results held to the
+  // enable pin from here on
+  task automatic start_tracking(bit level, bit streaming);
+    reset_samples();
+    write_expect(REG_CMD, CMD_START);
+    restart_results(0);
+    check_mode = CHECK_ENABLE;
+    forget_writes(level);
+    enable_tracking = 1;
+    if (streaming) begin
+      write_expect(REG_CTRL, CTRL_STREAM_EN | (level ? CTRL_ADC_EN : 32'h0));
+      wait_cycles(2 * DIVIDER);
+    end
+  endtask
+
+  // ADC_EN set and cleared in every divider count that a write can have, with
+  // the stream running, and then with it stopped. There the write is followed
+  // by the one that sets STREAM_EN, as a host starts the stream, or it sets
+  // STREAM_EN itself. Each write is checked by the samples on both sides of
+  // the change where they are stored, and every stored sample by its result.
+  // With the stream running, a set and a clear also go in consecutive
+  // transfers, which can reach the pin at the same adc_clk edge.
+  task automatic test_adc_enable();
+    logic [31:0] data [$];
+    int          singles [$];
+    int          pairs [$];
+    int          reachable = 0;
+    string       unreachable = "";
+
+    load_case("adc_enable");
+    $readmemh("tests/cases/bench_adc_enable_edges.mem", enable_edges);
+    max_cycles = 40000;
     power_up();
     run_setup(0);
-    start_stream();
-    wait_results(expect_count, 40000);
-    check_final_count();
+    measure_write_latency();
+
+    // stream running, one write at a time
+    start_tracking(0, 1);
+    for (int count = 0; count < DIVIDER; count++) begin
+      if (!count_reachable(count))
+        continue;
+      for (int level = 1; level >= 0; level--) begin
+        singles.push_back(write_cycle.size());
+        data.delete();
+        data.push_back(CTRL_STREAM_EN | (level ? CTRL_ADC_EN : 32'h0));
+        write_in_count(data, count);
+        wait_written_edge(3 * DIVIDER);
+      end
+    end
+
+    // stream running, set and clear back to back
+    for (int count = 0; count < DIVIDER; count++) begin
+      if (!count_reachable(count))
+        continue;
+      pairs.push_back(write_cycle.size());
+      data.delete();
+      data.push_back(CTRL_STREAM_EN | CTRL_ADC_EN);
+      data.push_back(CTRL_STREAM_EN);
+      write_in_count(data, count);
+      wait_written_edge(3 * DIVIDER);
+    end
+    wait_edge_result(write_edge[write_edge.size() - 1] + 3 * DIVIDER, 0, 2000);
+    if (write_cycle.size() != 1 + singles.size() + 2 * pairs.size()) begin
+      error($sformatf("%0d CTRL writes noted, %0d made", write_cycle.size(), 1 + singles.size() + 2 * pairs.size()));
+      finish_run();
+    end
+    foreach (singles[i])
+      check_change(singles[i], 0);
+    foreach (pairs[i])
+      check_pair(pairs[i]);
+    stop_and_close();
+    if (extra_results != 0)
+      error($sformatf("%0d results beyond the case's %0d", extra_results, expect_count));
+
+    // stream stopped: ADC_EN in the write before the one that sets STREAM_EN,
+    // or in that write itself
+    for (int mode = 1; mode < 3; mode++) begin
+      for (int level = 1; level >= 0; level--) begin
+        for (int count = 0; count < DIVIDER; count++) begin
+          if (!count_reachable(count))
+            continue;
+          enable_tracking = 0;
+          write_expect(REG_CTRL, level ? 32'h0 : CTRL_ADC_EN);
+          wait_cycles(3 * DIVIDER);
+          start_tracking(!level, 0);
+          data.delete();
+          if (mode == 1)
+            data.push_back(level ? CTRL_ADC_EN : 32'h0);
+          data.push_back(CTRL_STREAM_EN | (level ? CTRL_ADC_EN : 32'h0));
+          write_in_count(data, count);
+          if (write_cycle.size() != data.size()) begin
+            error($sformatf("%0d CTRL writes noted, %0d made", write_cycle.size(), data.size()));
+            finish_run();
+          end
+          wait_edge_result(write_edge[0] + 2 * DIVIDER, 16, 2000);
+          check_change(0, mode);
+          stop_and_close();
+        end
+      end
+    end
+    enable_tracking = 0;
+
+    // every count that a write can have, both ways, in every stream state
+    for (int count = 0; count < DIVIDER; count++) begin
+      if (!count_reachable(count)) begin
+        unreachable = {unreachable, $sformatf(" %0d", count)};
+        continue;
+      end
+      reachable++;
+      if (!covered_pair[count])
+        error($sformatf("no set and clear back to back in count %0d", count));
+      for (int mode = 0; mode < 3; mode++) begin
+        for (int level = 0; level < 2; level++) begin
+          if (!covered[mode][level][count])
+            error($sformatf("ADC_EN never went %s in count %0d with the stream %s", enable_name(level), count,
+                            mode_name(mode)));
+        end
+      end
+    end
+    $display("adc_enable: writes in %0d of %0d divider counts; no write's cycle can have count%s", reachable, DIVIDER,
+             unreachable);
   endtask
 
   // Main
@@ -1628,6 +2048,7 @@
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
