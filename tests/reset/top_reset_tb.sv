// Four-state reset bench for lullaby_top: idle inputs, resets from +reset, control outputs traced
`timescale 1ns / 1ps

module top_reset_tb;

  localparam real HalfPeriod = 4.25;
  localparam int ResetCycles = 16;
  localparam int RunCycles = 200;
  localparam int AfterCycles = 100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_aresetn = 1'b1;
  logic        axi_aclk;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [1:0]  s_axi_rresp;
  logic [31:0] s_axi_rdata;
  logic [31:0] res_data;
  logic        res_valid;
  logic        sensor_sync;
  logic        sensor_line;
  logic [3:0]  scan_out;

  string       reset_kind;
  string       trace_file;
  int          trace;
  int          cycle = 0;

  lullaby_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .axi_aclk      (axi_aclk),
    .s_axi_awaddr  (18'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (18'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .sensor_sync   (sensor_sync),
    .sensor_line   (sensor_line),
    .adc_vin       (4'd0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  always #(HalfPeriod) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // One trace line per half cycle, taken 1 ns after each clock edge
  task automatic sample(input string phase);
    $fdisplay(trace, "%s %0d %b %b  %b %b %b %b %b %b %b %b %b %b %b %b", phase, cycle, rst_n, axi_aresetn,
              s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
              s_axi_rresp, res_valid, sensor_sync, sensor_line, axi_aclk, scan_out);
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

  // Power-up with one or both resets, then a reset of each domain alone
  initial begin
    if (!$value$plusargs("reset=%s", reset_kind) || !$value$plusargs("trace=%s", trace_file))
      $fatal(1, "top_reset_tb needs +reset=both|core|axi +trace=FILE");
    trace = $fopen(trace_file, "w");
    $fdisplay(trace, "phase cycle rst_n axi_aresetn  s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp",
              " s_axi_arready s_axi_rvalid s_axi_rresp res_valid sensor_sync sensor_line axi_aclk scan_out");

    rst_n = !(reset_kind == "both" || reset_kind == "core");
    axi_aresetn = !(reset_kind == "both" || reset_kind == "axi");
    run("reset", ResetCycles);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    run("run", RunCycles);

    if (reset_kind == "both") begin
      rst_n = 1'b0;
      run("core_reset", ResetCycles);
      rst_n = 1'b1;
      run("after_core", AfterCycles);
      axi_aresetn = 1'b0;
      run("axi_reset", ResetCycles);
      axi_aresetn = 1'b1;
      run("after_axi", AfterCycles);
    end

    $fclose(trace);
    $display("top_reset_tb: %s reset traced", reset_kind);
    $finish;
  end

endmodule
