// Four-state reset bench for lullaby_pe: idle inputs, rst_n pulsed twice, control outputs traced
`timescale 1ns / 1ps

module pe_reset_tb;

  localparam real HalfPeriod = 4.25;
  localparam int ResetCycles = 16;
  localparam int RunCycles = 200;
  localparam int AfterCycles = 100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        xin_credit;
  logic        yin_credit;
  logic        xout_valid;
  logic [31:0] xout_data;
  logic        yout_valid;
  logic [31:0] yout_data;
  logic        sts_rvalid;
  logic [31:0] sts_rdata;
  logic        sts_running;
  logic [3:0]  scan_out;

  string       reset_kind;
  string       trace_file;
  int          trace;
  int          cycle = 0;

  lullaby_pe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .xin_valid   (1'b0),
    .xin_data    (32'd0),
    .xin_credit  (xin_credit),
    .yin_valid   (1'b0),
    .yin_data    (32'd0),
    .yin_credit  (yin_credit),
    .xout_valid  (xout_valid),
    .xout_data   (xout_data),
    .xout_credit (1'b0),
    .yout_valid  (yout_valid),
    .yout_data   (yout_data),
    .yout_credit (1'b0),
    .cfg_valid   (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .sts_rvalid  (sts_rvalid),
    .sts_rdata   (sts_rdata),
    .sts_running (sts_running)
  );

  always #(HalfPeriod) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // One trace line per half cycle, taken 1 ns after each clock edge
  task automatic sample(input string phase);
    $fdisplay(trace, "%s %0d %b 1  %b %b %b %b %b %b %b", phase, cycle, rst_n,
              xout_valid, yout_valid, xin_credit, yin_credit, sts_rvalid, sts_running, scan_out);
  endtask

  task automatic run(input string phase, input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
      sample(phase);
      @(negedge clk);
      #1;
      sample(phase);
    end
  endtask

  // Power-up reset, then a second reset in mid-run
  initial begin
    if (!$value$plusargs("reset=%s", reset_kind) || !$value$plusargs("trace=%s", trace_file))
      $fatal(1, "pe_reset_tb needs +reset=both +trace=FILE");
    trace = $fopen(trace_file, "w");
    $fdisplay(trace, "phase cycle rst_n axi_aresetn  xout_valid yout_valid xin_credit yin_credit",
              " sts_rvalid sts_running scan_out");

    rst_n = 1'b0;
    run("reset", ResetCycles);
    rst_n = 1'b1;
    run("run", RunCycles);
    rst_n = 1'b0;
    run("core_reset", ResetCycles);
    rst_n = 1'b1;
    run("after_core", AfterCycles);

    $fclose(trace);
    $display("pe_reset_tb: reset traced");
    $finish;
  end

endmodule
