// Prints the times of the workload run's events, to choose the power windows.
module window_probe;
  always @(lullaby_tb.lines_started)
    $display("PROBE %0.3f lines_started %0d", $realtime, lullaby_tb.lines_started);
  always @(lullaby_tb.dut.sts_running)
    $display("PROBE %0.3f sts_running %b", $realtime, lullaby_tb.dut.sts_running);
  always @(lullaby_tb.stream_on)
    $display("PROBE %0.3f stream_on %0d", $realtime, lullaby_tb.stream_on);
  always @(lullaby_tb.rst_n)
    $display("PROBE %0.3f rst_n %b", $realtime, lullaby_tb.rst_n);
  int last_results = 0;
  always @(lullaby_tb.result_index)
    if (lullaby_tb.result_index / 500 != last_results / 500 || lullaby_tb.result_index == 1) begin
      $display("PROBE %0.3f results %0d", $realtime, lullaby_tb.result_index);
      last_results = lullaby_tb.result_index;
    end
endmodule
bind lullaby_tb window_probe u_window_probe();
