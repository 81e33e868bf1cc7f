// Share of core cycles in which each planned release 1.2 gate enable of the top is high, over the whole run
// and in the steady-state window. The bridge's AXI-side group counts axi_clk cycles instead.
module top_load_probe #(
  parameter real FromNs = 212200.0,
  parameter real ToNs = 228520.0
);
  localparam int Groups = 25;
  string  names [Groups] = '{
    "u_broadcast.request", "u_broadcast.tap0", "u_broadcast.tap1", "u_broadcast.tap2", "u_broadcast.tap3",
    "u_broadcast.return0", "u_broadcast.return1", "u_broadcast.return2", "u_broadcast.return3",
    "u_broadcast.read_data",
    "u_result.arrived_data", "u_result.entry_mean", "u_result.res_data",
    "u_staging.pointers", "u_staging.y_index", "u_staging.stage0_word", "u_staging.stage1_word",
    "u_staging.xy_data", "u_staging.host_pending",
    "u_bridge.request", "u_bridge.response",
    "u_capture.slice_data", "u_capture.group_data",
    "u_regs.target",
    "u_bridge.pending_axi"};
  real    whole [Groups];
  real    window [Groups];
  longint whole_cycles = 0;
  longint window_cycles = 0;
  longint axi_whole_cycles = 0;
  longint axi_window_cycles = 0;
  real    enable [Groups];
  bit     in_window;

  always @(negedge lullaby_tb.dut.clk) begin
    enable[0] = lullaby_tb.dut.u_broadcast.request_valid;
    for (int k = 0; k < 4; k++) begin
      enable[1 + k] = lullaby_tb.dut.u_broadcast.broadcast_valid[k];
      enable[5 + k] = lullaby_tb.dut.u_broadcast.sts_rvalid[k];
    end
    enable[9] = (|lullaby_tb.dut.u_broadcast.return_valid) | lullaby_tb.dut.u_broadcast.read_valid;
    enable[10] = lullaby_tb.dut.u_result.x_valid;
    // one of the eight entry gates opens on a push
    enable[11] = lullaby_tb.dut.u_result.push / 8.0;
    enable[12] = lullaby_tb.dut.u_result.refill | lullaby_tb.dut.u_result.bypass;
    enable[13] = lullaby_tb.dut.u_staging.stream_clear | lullaby_tb.dut.u_staging.store
               | lullaby_tb.dut.u_staging.send_word | lullaby_tb.dut.u_staging.drop
               | lullaby_tb.dut.u_staging.send_zero | lullaby_tb.dut.u_staging.last_sent;
    enable[14] = lullaby_tb.dut.u_staging.stream_clear | lullaby_tb.dut.u_staging.send;
    enable[15] = lullaby_tb.dut.u_staging.send_first;
    enable[16] = lullaby_tb.dut.u_staging.send_first | lullaby_tb.dut.u_staging.host_read_first;
    enable[17] = lullaby_tb.dut.u_staging.send_second;
    enable[18] = lullaby_tb.dut.u_staging.host_valid | lullaby_tb.dut.u_staging.host_read_now
               | lullaby_tb.dut.u_staging.host_write_now;
    enable[19] = lullaby_tb.dut.u_bridge.take;
    enable[20] = lullaby_tb.dut.u_bridge.target_done;
    enable[21] = lullaby_tb.dut.u_capture.take;
    enable[22] = lullaby_tb.dut.u_capture.slice_valid;
    enable[23] = lullaby_tb.dut.u_regs.immediate
               | (lullaby_tb.dut.u_regs.waiting_pe & lullaby_tb.dut.u_regs.pe_read_valid)
               | (lullaby_tb.dut.u_regs.waiting_stage & lullaby_tb.dut.u_regs.stage_done);

    in_window = $realtime >= FromNs && $realtime < ToNs;
    whole_cycles++;
    window_cycles += in_window;
    for (int g = 0; g < Groups - 1; g++) begin
      whole[g] += enable[g];
      if (in_window)
        window[g] += enable[g];
    end
  end

  always @(negedge lullaby_tb.dut.axi_clk) begin
    in_window = $realtime >= FromNs && $realtime < ToNs;
    axi_whole_cycles++;
    axi_window_cycles += in_window;
    whole[Groups - 1] += lullaby_tb.dut.u_bridge.issue;
    if (in_window)
      window[Groups - 1] += lullaby_tb.dut.u_bridge.issue;
  end

  final begin
    $display("LOAD top cycles whole %0d window %0d axi_cycles whole %0d window %0d",
             whole_cycles, window_cycles, axi_whole_cycles, axi_window_cycles);
    for (int g = 0; g < Groups; g++)
      $display("LOAD top %s %0.1f %0.1f", names[g], whole[g], window[g]);
  end
endmodule
bind lullaby_tb top_load_probe u_top_load_probe();
