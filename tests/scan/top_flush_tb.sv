// Scan shift bench for lullaby_top, driven from a pattern file
`timescale 1ns / 1ps

module top_flush_tb;

  localparam real HalfPeriod = 20.0;
  localparam int MaxCycles = 32768;

  logic       clk = 1'b0;
  logic [3:0] scan_in = 4'b0000;
  logic [3:0] scan_out;
  logic [3:0] pattern [MaxCycles];
  logic [3:0] captured [MaxCycles];
  int         cycles;
  string      pattern_file;
  string      capture_file;

  // Shift mode with both resets inactive
  lullaby_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_aresetn   (1'b1),
    .axi_aclk      (),
    .s_axi_awaddr  (18'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (18'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .res_data      (),
    .res_valid     (),
    .res_ready     (1'b0),
    .sensor_sync   (),
    .sensor_line   (),
    .adc_vin       (4'd0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HalfPeriod) clk = ~clk;

  // Shift and capture
  // Each bit is set up on the falling edge and scan_out is taken 1 ns before
  // the rising edge, so a chain of L flops gives back bit t in cycle t + L.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "top_flush_tb needs +pattern=FILE +capture=FILE +cycles=N");
    if (cycles > MaxCycles)
      $fatal(1, "%0d cycles, at most %0d", cycles, MaxCycles);
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      scan_in = pattern[t];
      #(HalfPeriod - 1.0);
      captured[t] = scan_out;
    end

    $writememb(capture_file, captured, 0, cycles - 1);
    $display("top_flush_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
