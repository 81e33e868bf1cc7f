// Smoke bench for lullaby_top: registers, staging 1, a PE counter and one
// start with a streaming program, checked at the ports only.
`timescale 1ns / 1ps

module top_smoke_tb;

  localparam real HalfPeriod = 4.25;
  localparam int LineLength = 16;
  localparam int ResultsChecked = 96;

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;
  localparam logic [1:0] RespDecerr = 2'b11;

  localparam logic [17:0] AddrCtrl = 18'h00000;
  localparam logic [17:0] AddrCmd = 18'h00004;
  localparam logic [17:0] AddrLineLen = 18'h00008;
  localparam logic [17:0] AddrStatus = 18'h0000c;
  localparam logic [17:0] AddrOverrun = 18'h00010;
  localparam logic [17:0] AddrStage1 = 18'h00800;
  localparam logic [17:0] AddrBroadcast = 18'h30000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic        axi_aclk;
  logic [17:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [17:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic        sensor_sync;
  logic        sensor_line;
  logic [3:0]  scan_out;

  int          errors = 0;
  int          checks = 0;

  lullaby_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .axi_aclk      (axi_aclk),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .sensor_sync   (sensor_sync),
    .sensor_line   (sensor_line),
    .adc_vin       (4'b0000),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  always #(HalfPeriod) clk = ~clk;

  // Host tasks
  task automatic axi_write(input logic [17:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
    @(posedge axi_aclk);
    #1;
    awaddr = addr;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    wvalid = 1'b1;
    do @(posedge axi_aclk); while (!(awready && wready));
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    do @(posedge axi_aclk); while (!bvalid);
    resp = bresp;
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [17:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge axi_aclk);
    #1;
    araddr = addr;
    arvalid = 1'b1;
    do @(posedge axi_aclk); while (!arready);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    do @(posedge axi_aclk); while (!rvalid);
    data = rdata;
    resp = rresp;
    #1;
    rready = 1'b0;
  endtask

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $error("%s: got %h, expected %h", what, seen, expected);
    end
  endtask

  task automatic write_ok(input logic [17:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hf, resp);
    check($sformatf("write %h response", addr), 32'(resp), 32'(RespOkay));
  endtask

  task automatic read_expect(input logic [17:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check($sformatf("read %h response", addr), 32'(resp), 32'(expected_resp));
    check($sformatf("read %h data", addr), data, expected);
  endtask

  // Program words
  // Each PE adds its Y word to X and passes Y on, so PE 3 gives the sample
  // plus four times its calibration word.
  function automatic logic [63:0] add_calibration();
    logic [63:0] word;
    word = '0;
    word[60] = 1'b1;
    word[58:54] = 5'd31;
    word[53:49] = 5'd24;
    word[48:44] = 5'd25;
    word[43] = 1'b1;
    word[42:38] = 5'd31;
    word[37:33] = 5'd25;
    word[32:28] = 5'd29;
    word[27] = 1'b1;
    word[26] = 1'b1;
    word[25] = 1'b1;
    word[23] = 1'b1;
    word[22] = 1'b1;
    return word;
  endfunction

  function automatic logic [63:0] loop_forever(input int last);
    logic [63:0] word;
    word = '0;
    word[63:61] = 3'd1;
    word[24:16] = 9'(last);
    return word;
  endfunction

  task automatic load_instruction(input int index, input logic [63:0] word);
    write_ok(AddrBroadcast + 18'(4 * (2 * index + 1)), word[63:32]);
    write_ok(AddrBroadcast + 18'(4 * (2 * index)), word[31:0]);
  endtask

  function automatic logic [31:0] to_float(input int value);
    int exponent;
    if (value == 0)
      return 32'd0;
    exponent = 0;
    while ((value >> exponent) > 1)
      exponent++;
    return {1'b0, 8'(127 + exponent), 23'((value << (23 - exponent)) & 32'h7fffff)};
  endfunction

  function automatic int sample_code(input int pixel);
    return (pixel * 37 + 5) % 4096;
  endfunction

  // Sensor model
  // At each sample edge the bench works out which group the next edge
  // samples and sets its codes on the following falling edge. The first
  // sensor_line edge after streaming starts stores nothing.
  int  next_group = -1;
  bit  streaming = 1'b0;

  always @(posedge clk) begin
    if (sensor_sync && streaming) begin
      if (next_group >= 0)
        next_group++;
      else if (sensor_line)
        next_group = 0;
    end
  end

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++)
      adc_4ch12_stim::level[c] = (next_group >= 0) ? 12'(sample_code(4 * next_group + c)) : 12'd0;
  end

  // Result collection
  int results = 0;

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      if (results < ResultsChecked)
        check($sformatf("result %0d", results), res_data,
              to_float(sample_code(results) + 4 * (results % LineLength)));
      results++;
    end
  end

  // Sensor outputs
  int sync_period = 0;
  int last_sync = -1;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (sensor_sync) begin
      if (last_sync >= 0)
        sync_period = cycle - last_sync;
      last_sync = cycle;
    end
  end

  initial begin
    logic [1:0]  resp;
    logic [31:0] data;

    repeat (10) @(posedge clk);
    #1;
    checks++;
    if ($isunknown({axi_aclk, awready, wready, bvalid, arready, rvalid, res_valid, sensor_sync, sensor_line})) begin
      errors++;
      $error("control output unknown in reset");
    end
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (10) @(posedge clk);

    // Top registers
    read_expect(AddrLineLen, 32'd512, RespOkay);
    write_ok(AddrCtrl, 32'h2);
    read_expect(AddrCtrl, 32'h2, RespOkay);
    write_ok(AddrLineLen, 32'(LineLength));
    read_expect(AddrLineLen, 32'(LineLength), RespOkay);
    read_expect(AddrStatus, 32'h0, RespOkay);
    axi_write(AddrCtrl, 32'h3, 4'h3, resp);
    check("partial write response", 32'(resp), 32'(RespSlverr));
    read_expect(AddrCtrl, 32'h2, RespOkay);
    read_expect(18'h00100, 32'h0, RespDecerr);
    read_expect(AddrBroadcast, 32'h0, RespDecerr);

    // Staging 1, the calibration line
    for (int i = 0; i < LineLength; i++)
      write_ok(AddrStage1 + 18'(4 * i), to_float(i));
    read_expect(AddrStage1 + 18'(4 * 5), to_float(5), RespOkay);
    read_expect(AddrStage1 + 18'(4 * 15), to_float(15), RespOkay);

    // Program all four PEs
    load_instruction(0, loop_forever(3));
    for (int i = 1; i <= 3; i++)
      load_instruction(i, add_calibration());

    // PE counter before start
    read_expect(18'h20000 + 18'h08000 + 18'(4 * 12'h801), 32'd0, RespOkay);

    // Start, then streaming from the next line
    write_ok(AddrCmd, 32'h1);
    streaming = 1'b1;
    write_ok(AddrCtrl, 32'h3);

    // Results
    res_ready = 1'b1;
    fork
      begin
        wait (results >= ResultsChecked);
      end
      begin
        repeat (20000) @(posedge clk);
        $fatal(1, "watchdog: %0d results", results);
      end
    join_any
    disable fork;

    // Counters and status after the run
    axi_read(18'h20000 + 18'h04000 + 18'(4 * 12'h801), data, resp);
    check("PE 1 cycles response", 32'(resp), 32'(RespOkay));
    checks++;
    if (data < 32'(4 * ResultsChecked)) begin
      errors++;
      $error("PE 1 cycles %0d, expected over %0d", data, 4 * ResultsChecked);
    end
    read_expect(AddrOverrun, 32'd0, RespOkay);
    axi_read(AddrStatus, data, resp);
    check("status running and storing", data & 32'h1f, 32'h1f);
    check("sensor_sync period", 32'(sync_period), 32'd16);

    $display("top_smoke: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
