// Spans with the program loaded (a START seen since reset), both clocks running and no sample entering
// staging. Each span of 64 core cycles or more is printed with its AXI traffic and how long the PEs ran.
module idle_probe;
  bit     loaded = 0;
  longint span_start = -1;
  int     span_axi = 0;
  int     span_running = 0;
  int     span_groups = 0;
  real    span_start_ns = 0;
  longint cycle = 0;
  bit     axi_busy;
  bit     quiet;

  task automatic close_span(real end_ns);
    if (span_start >= 0 && cycle - span_start >= 64)
      $display("IDLE %0.3f %0.3f cycles %0d axi_cycles %0d running_cycles %0d adc_groups %0d adc_en %b",
               span_start_ns, end_ns, cycle - span_start, span_axi, span_running, span_groups,
               lullaby_tb.dut.adc_en);
    span_start = -1;
  endtask

  always @(negedge lullaby_tb.clk) begin
    cycle++;
    if (!lullaby_tb.dut.rst_core_n)
      loaded = 0;
    else if (lullaby_tb.dut.u_broadcast.stream_clear)
      loaded = 1;
    axi_busy = lullaby_tb.dut.s_axi_awvalid | lullaby_tb.dut.s_axi_wvalid | lullaby_tb.dut.s_axi_arvalid
             | lullaby_tb.dut.s_axi_bvalid | lullaby_tb.dut.s_axi_rvalid;
    quiet = loaded && lullaby_tb.dut.rst_core_n && !lullaby_tb.dut.pixel_valid;
    if (quiet) begin
      if (span_start < 0) begin
        span_start = cycle;
        span_start_ns = $realtime;
        span_axi = 0;
        span_running = 0;
        span_groups = 0;
      end
      span_axi += axi_busy;
      span_running += (lullaby_tb.dut.sts_running != 4'd0);
      span_groups += lullaby_tb.dut.group_valid;
    end else
      close_span($realtime);
  end

  final close_span($realtime);
endmodule
bind lullaby_tb idle_probe u_idle_probe();
