// Scan shift bench for lullaby_pe, driven from a pattern file
`timescale 1ns / 1ps

module pe_flush_tb;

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

  lullaby_pe dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .xin_valid   (1'b0),
    .xin_data    (32'd0),
    .xin_credit  (),
    .yin_valid   (1'b0),
    .yin_data    (32'd0),
    .yin_credit  (),
    .xout_valid  (),
    .xout_data   (),
    .xout_credit (1'b0),
    .yout_valid  (),
    .yout_data   (),
    .yout_credit (1'b0),
    .cfg_valid   (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .sts_rvalid  (),
    .sts_rdata   (),
    .sts_running ()
  );

  always #(HalfPeriod) clk = ~clk;

  // Shift and capture
  // Each bit is set up on the falling edge and scan_out is taken 1 ns before
  // the rising edge, so a chain of L flops gives back bit t in cycle t + L.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "pe_flush_tb needs +pattern=FILE +capture=FILE +cycles=N");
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
    $display("pe_flush_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
