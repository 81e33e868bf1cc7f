// Ports and body of the Lullaby-SPA top level, which lullaby_top.sv (512-word
// line memories) and lullaby_top_1k.sv (1024 words) declare. Each sets
// LINE_WORDS and names its PE and staging modules in TOP_PE and TOP_STAGING.
// The PEs take no parameter here, since they are hardened blocks.
//
// Only clk enters, and clock_gen derives axi_clk and adc_clk from it and
// synchronizes the resets. Samples from the ADC are converted to FP32 and
// staged, the feeders send them with the calibration line along the chain of
// four PEs, and PE 3's X words leave on the result stream. The host reaches
// the registers, staging 1 and the PEs over AXI4-Lite, and PE writes and
// START share one ordered path.
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aresetn,
  output logic        axi_aclk,

  input  logic [17:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [17:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  output logic        sensor_sync,
  output logic        sensor_line,
  input  wire  [3:0]  adc_vin,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int AddressBits = $clog2(LINE_WORDS);

  // Clocks and resets
  logic        axi_clk;
  logic        adc_clk;
  logic        rst_core_n;
  logic        rst_axi_n;
  logic        axi_phase;
  logic [3:0]  adc_count;

  // AXI slave to bridge
  logic        issue;
  logic        issue_write;
  logic [17:0] issue_addr;
  logic [31:0] issue_wdata;
  logic        issue_strb_full;
  logic        bridge_ready;
  logic        core_in_reset;
  logic        response_valid;
  logic [1:0]  response_code;
  logic [31:0] response_data;

  // Bridge to registers
  logic        request_valid;
  logic        request_write;
  logic [17:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_strb_full;
  logic        target_done;
  logic [1:0]  target_code;
  logic [31:0] target_data;
  logic        target_busy;

  // Configuration path
  logic        pe_request_valid;
  logic        pe_request_write;
  logic [3:0]  pe_request_mask;
  logic [11:0] pe_request_addr;
  logic [31:0] pe_request_wdata;
  logic        pe_request_start;
  logic        cmd_start;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_write;
  logic [3:0][11:0]  cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0]        sts_rvalid;
  logic [3:0][31:0]  sts_rdata;
  logic [3:0]        sts_running;
  logic        pe_read_valid;
  logic [31:0] pe_read_data;
  logic [3:0]  pe_running;
  logic        stream_clear;
  logic        result_clear;

  // Stream path
  logic        stream_enable;
  logic        adc_enable;
  logic [AddressBits:0] line_length;
  logic        adc_en;
  logic [47:0] adc_dout;
  logic        group_valid;
  logic [47:0] group_data;
  logic        stream_active;
  logic        pixel_valid;
  logic        pixel_first;
  logic [31:0] pixel_data;
  logic        stage_request_valid;
  logic        stage_request_write;
  logic [AddressBits-1:0] stage_request_addr;
  logic [31:0] stage_request_wdata;
  logic        stage_done;
  logic [31:0] stage_rdata;
  logic [31:0] overrun;
  logic        writer_storing;
  logic [3:0]  result_count;

  // Links at boundaries 0 (feeders to PE 0) to 4 (PE 3 to the result path)
  logic [4:0]        x_valid;
  logic [4:0][31:0]  x_data;
  logic [4:0]        x_credit;
  logic [4:0]        y_valid;
  logic [4:0][31:0]  y_data;
  logic [4:0]        y_credit;

  // Scan chains, joined through the PEs
  logic [3:0]  scan_pe0;
  logic [3:0]  scan_pe1;
  logic [3:0]  scan_pe2;

  clock_gen u_clock_gen (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .test_mode   (test_mode),
    .axi_clk     (axi_clk),
    .adc_clk     (adc_clk),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .axi_phase   (axi_phase),
    .adc_count   (adc_count)
  );

  assign axi_aclk = axi_clk;

  // Host port
  axi_lite_slave u_axi_slave (
    .clk             (axi_clk),
    .rst_n           (rst_axi_n),
    .axi_reset_pin_n (axi_aresetn),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .issue           (issue),
    .issue_write     (issue_write),
    .issue_addr      (issue_addr),
    .issue_wdata     (issue_wdata),
    .issue_strb_full (issue_strb_full),
    .bridge_ready    (bridge_ready),
    .core_in_reset   (core_in_reset),
    .response_valid  (response_valid),
    .response_code   (response_code),
    .response_data   (response_data)
  );

  axi_bridge u_bridge (
    .scan_en           (scan_en),
    .axi_clk           (axi_clk),
    .rst_axi_n         (rst_axi_n),
    .core_reset_pin_n  (rst_n),
    .issue             (issue),
    .issue_write       (issue_write),
    .issue_addr        (issue_addr),
    .issue_wdata       (issue_wdata),
    .issue_strb_full   (issue_strb_full),
    .bridge_ready      (bridge_ready),
    .core_in_reset     (core_in_reset),
    .response_valid    (response_valid),
    .response_code     (response_code),
    .response_data     (response_data),
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .axi_phase         (axi_phase),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_strb_full (request_strb_full),
    .target_done       (target_done),
    .target_code       (target_code),
    .target_data       (target_data),
    .target_busy       (target_busy)
  );

  top_regs #(
    .LINE_WORDS (LINE_WORDS)
  ) u_regs (
    .scan_en             (scan_en),
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .request_strb_full   (request_strb_full),
    .target_done         (target_done),
    .target_code         (target_code),
    .target_data         (target_data),
    .target_busy         (target_busy),
    .pe_request_valid    (pe_request_valid),
    .pe_request_write    (pe_request_write),
    .pe_request_mask     (pe_request_mask),
    .pe_request_addr     (pe_request_addr),
    .pe_request_wdata    (pe_request_wdata),
    .pe_request_start    (pe_request_start),
    .cmd_start           (cmd_start),
    .pe_read_valid       (pe_read_valid),
    .pe_read_data        (pe_read_data),
    .pe_running          (pe_running),
    .stage_request_valid (stage_request_valid),
    .stage_request_write (stage_request_write),
    .stage_request_addr  (stage_request_addr),
    .stage_request_wdata (stage_request_wdata),
    .stage_done          (stage_done),
    .stage_rdata         (stage_rdata),
    .stream_clear        (stream_clear),
    .stream_enable       (stream_enable),
    .adc_enable          (adc_enable),
    .line_length         (line_length),
    .writer_storing      (writer_storing),
    .overrun             (overrun),
    .result_count        (result_count)
  );

  prog_broadcast u_broadcast (
    .scan_en       (scan_en),
    .clk           (clk),
    .rst_n         (rst_core_n),
    .request_valid (pe_request_valid),
    .request_write (pe_request_write),
    .request_mask  (pe_request_mask),
    .request_addr  (pe_request_addr),
    .request_wdata (pe_request_wdata),
    .request_start (pe_request_start),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .stream_clear  (stream_clear),
    .result_clear  (result_clear),
    .sts_rvalid    (sts_rvalid),
    .sts_rdata     (sts_rdata),
    .sts_running   (sts_running),
    .read_valid    (pe_read_valid),
    .read_data     (pe_read_data),
    .running       (pe_running)
  );

  // ADC and stream path
  adc_4ch12 u_adc (
    .CLK  (adc_clk),
    .EN   (adc_en),
    .DOUT (adc_dout),
    .VIN  (adc_vin)
  );

  adc_capture u_capture (
    .scan_en     (scan_en),
    .clk         (clk),
    .adc_clk     (adc_clk),
    .rst_n       (rst_core_n),
    .adc_count   (adc_count),
    .adc_enable  (adc_enable),
    .adc_en      (adc_en),
    .adc_dout    (adc_dout),
    .group_valid (group_valid),
    .group_data  (group_data)
  );

  adc_convert #(
    .LINE_WORDS (LINE_WORDS)
  ) u_convert (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .adc_count     (adc_count),
    .stream_enable (stream_enable),
    .stream_clear  (stream_clear),
    .line_length   (line_length),
    .group_valid   (group_valid),
    .group_data    (group_data),
    .sensor_sync   (sensor_sync),
    .sensor_line   (sensor_line),
    .stream_active (stream_active),
    .pixel_valid   (pixel_valid),
    .pixel_first   (pixel_first),
    .pixel_data    (pixel_data)
  );

  `TOP_STAGING #(
    .LINE_WORDS (LINE_WORDS)
  ) u_staging (
    .scan_en        (scan_en),
    .clk            (clk),
    .rst_n          (rst_core_n),
    .stream_clear   (stream_clear),
    .line_length    (line_length),
    .stream_active  (stream_active),
    .pixel_valid    (pixel_valid),
    .pixel_first    (pixel_first),
    .pixel_data     (pixel_data),
    .host_valid     (stage_request_valid),
    .host_write     (stage_request_write),
    .host_addr      (stage_request_addr),
    .host_wdata     (stage_request_wdata),
    .host_done      (stage_done),
    .host_rdata     (stage_rdata),
    .x_valid        (x_valid[0]),
    .x_data         (x_data[0]),
    .x_credit       (x_credit[0]),
    .y_valid        (y_valid[0]),
    .y_data         (y_data[0]),
    .y_credit       (y_credit[0]),
    .overrun        (overrun),
    .writer_storing (writer_storing)
  );

  // Processing elements, west to east
  `TOP_PE u_pe0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_pe0),
    .xin_valid   (x_valid[0]),
    .xin_data    (x_data[0]),
    .xin_credit  (x_credit[0]),
    .yin_valid   (y_valid[0]),
    .yin_data    (y_data[0]),
    .yin_credit  (y_credit[0]),
    .xout_valid  (x_valid[1]),
    .xout_data   (x_data[1]),
    .xout_credit (x_credit[1]),
    .yout_valid  (y_valid[1]),
    .yout_data   (y_data[1]),
    .yout_credit (y_credit[1]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .sts_rvalid  (sts_rvalid[0]),
    .sts_rdata   (sts_rdata[0]),
    .sts_running (sts_running[0])
  );

  `TOP_PE u_pe1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_pe0),
    .scan_out    (scan_pe1),
    .xin_valid   (x_valid[1]),
    .xin_data    (x_data[1]),
    .xin_credit  (x_credit[1]),
    .yin_valid   (y_valid[1]),
    .yin_data    (y_data[1]),
    .yin_credit  (y_credit[1]),
    .xout_valid  (x_valid[2]),
    .xout_data   (x_data[2]),
    .xout_credit (x_credit[2]),
    .yout_valid  (y_valid[2]),
    .yout_data   (y_data[2]),
    .yout_credit (y_credit[2]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .sts_rvalid  (sts_rvalid[1]),
    .sts_rdata   (sts_rdata[1]),
    .sts_running (sts_running[1])
  );

  `TOP_PE u_pe2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_pe1),
    .scan_out    (scan_pe2),
    .xin_valid   (x_valid[2]),
    .xin_data    (x_data[2]),
    .xin_credit  (x_credit[2]),
    .yin_valid   (y_valid[2]),
    .yin_data    (y_data[2]),
    .yin_credit  (y_credit[2]),
    .xout_valid  (x_valid[3]),
    .xout_data   (x_data[3]),
    .xout_credit (x_credit[3]),
    .yout_valid  (y_valid[3]),
    .yout_data   (y_data[3]),
    .yout_credit (y_credit[3]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .sts_rvalid  (sts_rvalid[2]),
    .sts_rdata   (sts_rdata[2]),
    .sts_running (sts_running[2])
  );

  `TOP_PE u_pe3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_pe2),
    .scan_out    (scan_out),
    .xin_valid   (x_valid[3]),
    .xin_data    (x_data[3]),
    .xin_credit  (x_credit[3]),
    .yin_valid   (y_valid[3]),
    .yin_data    (y_data[3]),
    .yin_credit  (y_credit[3]),
    .xout_valid  (x_valid[4]),
    .xout_data   (x_data[4]),
    .xout_credit (x_credit[4]),
    .yout_valid  (y_valid[4]),
    .yout_data   (y_data[4]),
    .yout_credit (y_credit[4]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .sts_rvalid  (sts_rvalid[3]),
    .sts_rdata   (sts_rdata[3]),
    .sts_running (sts_running[3])
  );

  // Result stream
  result_out u_result (
    .scan_en      (scan_en),
    .clk          (clk),
    .rst_n        (rst_core_n),
    .result_clear (result_clear),
    .x_valid      (x_valid[4]),
    .x_data       (x_data[4]),
    .x_credit     (x_credit[4]),
    .y_valid      (y_valid[4]),
    .y_credit     (y_credit[4]),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .word_count   (result_count)
  );

  // Chain assertions
  chain_checks u_checks (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .cmd_start  (cmd_start),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata0 ({cfg_wdata[3][0], cfg_wdata[2][0], cfg_wdata[1][0], cfg_wdata[0][0]}),
    .x_valid    (x_valid),
    .x_credit   (x_credit),
    .y_valid    (y_valid),
    .y_credit   (y_credit),
    .res_valid  (res_valid),
    .res_ready  (res_ready)
  );
