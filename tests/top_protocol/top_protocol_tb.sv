// Top-level protocol bench: lines restarted by STREAM_EN, short AXI resets and requests around a core reset
`timescale 1ns / 1ps

`ifndef TOP_MODULE
`define TOP_MODULE lullaby_top
`endif
`ifndef LINE_WORDS
`define LINE_WORDS 512
`endif

module top_protocol_tb;

  localparam real HalfPeriod = 4.25;
  localparam real Period = 8.5;

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  localparam logic [17:0] AddrCtrl = 18'h00000;
  localparam logic [17:0] AddrCmd = 18'h00004;
  localparam logic [17:0] AddrLineLen = 18'h00008;
  localparam logic [17:0] AddrOverrun = 18'h00010;
  localparam logic [17:0] AddrStage1 = 18'(4 * `LINE_WORDS);
  localparam logic [17:0] AddrPe0 = 18'h20000;
  localparam logic [17:0] AddrBroadcast = 18'h30000;

  localparam int LineLength = 16;
  localparam int Groups = LineLength / 4;
  localparam int LinesBeforeCut = 3;
  localparam int LinesAfterCut = 4;
  localparam int CalibrationStep = 8192;
  localparam int LineCodes = 4000 / LineLength;
  localparam int SamplePeriod = 16;
  localparam int CutPixels = 8;
  localparam int CutLatest = 13;
  localparam int BufferWords = 512;
  localparam int HeldLines = 10;

  localparam int OldWord = 40;
  localparam int NewWord = 41;
  localparam int WrittenWord = 50;
  localparam logic [31:0] CtrlBefore = 32'h2;

  localparam int AxiLimit = 400;
  localparam int ShownErrors = 12;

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

  `TOP_MODULE dut (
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

  // Test bookkeeping
  string test_name;
  int    errors = 0;
  int    failed_tests = 0;
  int    passed_tests = 0;

  task automatic note_error(input string text);
    errors++;
    if (errors <= ShownErrors)
      $display("  %s: %s", test_name, text);
  endtask

  // Clock edges
  // Edge n of clk rises at 4.25 + 8.5 n ns. Every signal is sampled half a
  // cycle ahead of the edge that takes it, because the bench drives 1 ns
  // after an edge and the design's outputs change only at edges, so the
  // sampled value is the one that the edge sees.
  int axi_parity = -1;

  function automatic int edge_now();
    return int'(($realtime - HalfPeriod) / Period);
  endfunction

  function automatic bit axi_edge(input int index);
    return index % 2 == axi_parity;
  endfunction

  task automatic sample_point(output int index);
    @(negedge clk);
    index = int'($realtime / Period);
  endtask

  task automatic axi_sample_point(output int index);
    do
      sample_point(index);
    while (!axi_edge(index));
  endtask

  task automatic after_edge();
    @(posedge clk);
    #1;
  endtask

  // Neither reset alone may move axi_aclk against clk
  always @(posedge axi_aclk) begin
    if (axi_parity >= 0 && edge_now() % 2 != axi_parity)
      note_error($sformatf("axi_aclk rose at clk edge %0d, out of its phase", edge_now()));
  end

  task automatic power_up();
    axi_parity = -1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    res_ready = 1'b0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (12) @(posedge clk);
    @(posedge axi_aclk);
    axi_parity = edge_now() % 2;
    repeat (4) @(posedge clk);
  endtask

  // Host transfers
  // A write offered at once starts 1 ns after the coming clk edge, whichever
  // phase of axi_aclk that is. The edges of its handshake and response are
  // kept for the cut timing.
  int write_taken_edge;
  int write_answered_edge;

  task automatic axi_write(input logic [17:0] address, input logic [31:0] data, output logic [1:0] resp,
                           input bit at_once = 1'b0);
    int index;
    int waited;
    bit address_done;
    bit data_done;
    waited = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    if (!at_once)
      axi_sample_point(index);
    after_edge();
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      axi_sample_point(index);
      if (awvalid && awready)
        address_done = 1'b1;
      if (wvalid && wready)
        data_done = 1'b1;
      after_edge();
      if (address_done)
        awvalid = 1'b0;
      if (data_done)
        wvalid = 1'b0;
      if (++waited > AxiLimit)
        $fatal(1, "%s: write of %h not taken", test_name, address);
    end
    write_taken_edge = index;
    bready = 1'b1;
    do begin
      axi_sample_point(index);
      if (++waited > AxiLimit)
        $fatal(1, "%s: write of %h not answered", test_name, address);
    end while (!bvalid);
    write_answered_edge = index;
    resp = bresp;
    after_edge();
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [17:0] address, output logic [31:0] data, output logic [1:0] resp);
    int index;
    int waited;
    waited = 0;
    axi_sample_point(index);
    after_edge();
    araddr = address;
    arvalid = 1'b1;
    do begin
      axi_sample_point(index);
      if (++waited > AxiLimit)
        $fatal(1, "%s: read of %h not taken", test_name, address);
    end while (!arready);
    after_edge();
    arvalid = 1'b0;
    rready = 1'b1;
    do begin
      axi_sample_point(index);
      if (++waited > AxiLimit)
        $fatal(1, "%s: read of %h not answered", test_name, address);
    end while (!rvalid);
    data = rdata;
    resp = rresp;
    after_edge();
    rready = 1'b0;
  endtask

  task automatic write_ok(input logic [17:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp !== RespOkay)
      note_error($sformatf("write of %h answered %0d", address, resp));
  endtask

  task automatic read_expect(input logic [17:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(address, data, resp);
    if (resp !== RespOkay || data !== expected)
      note_error($sformatf("read of %h: %0d %h, expected OKAY %h", address, resp, data, expected));
  endtask

  function automatic logic [17:0] stage1(input int word);
    return AddrStage1 + 18'(4 * word);
  endfunction

  // FP32 of whole numbers below 2^24
  function automatic logic [31:0] to_float(input int value);
    int exponent;
    if (value == 0)
      return 32'd0;
    exponent = 0;
    while ((value >> exponent) > 1)
      exponent++;
    return {1'b0, 8'(127 + exponent), 23'((value << (23 - exponent)) & 32'h7fffff)};
  endfunction

  // The whole number that an FP32 word holds, or -1
  function automatic int from_float(input logic [31:0] word);
    int exponent;
    logic [23:0] mantissa;
    if ($isunknown(word) || word[31])
      return -1;
    if (word == 32'd0)
      return 0;
    exponent = int'(word[30:23]) - 127;
    if (exponent < 0 || exponent > 23)
      return -1;
    mantissa = {1'b1, word[22:0]};
    if ((mantissa & ((24'd1 << (23 - exponent)) - 24'd1)) != 24'd0)
      return -1;
    return int'(mantissa >> (23 - exponent));
  endfunction

  // Program words
  // Each step pops X and Y, pushes the adder's result on X and Y times 1.0
  // on Y. PE 0 adds its calibration word to X, the others add +0.0.
  function automatic logic [63:0] stream_step(input bit add_calibration);
    logic [63:0] word;
    word = '0;
    word[60] = 1'b1;
    word[58:54] = 5'd31;
    word[53:49] = 5'd24;
    word[48:44] = add_calibration ? 5'd25 : 5'd28;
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

  task automatic load_instruction(input logic [17:0] base, input int index, input logic [63:0] word);
    write_ok(base + 18'(4 * (2 * index + 1)), word[63:32]);
    write_ok(base + 18'(4 * (2 * index)), word[31:0]);
  endtask

  // Sensor model
  // A sample edge ends each cycle with sensor_sync high. The levels for the
  // edge after it are set in the next cycle, and the edge after one with
  // sensor_line samples group 0 of a new line. Samples outside a line read
  // code 4095, which no pixel of a line has.
  int line_count = 0;
  int level_line = -1;
  int level_group = -1;
  int taken_line = -1;
  int taken_group = -1;
  int next_line = -1;
  int next_group = -1;
  int sample_edge = -1;
  bit levels_due = 1'b0;

  function automatic int pixel_code(input int line, input int pixel);
    return 1 + pixel + LineLength * (line % LineCodes);
  endfunction

  initial begin
    for (int c = 0; c < 4; c++)
      adc_4ch12_stim::level[c] = 12'hfff;
  end

  always @(negedge clk) begin
    if (sensor_sync === 1'b1) begin
      taken_line = level_line;
      taken_group = level_group;
      if (sensor_line === 1'b1) begin
        next_line = line_count;
        next_group = 0;
        line_count++;
      end else if (level_group >= 0 && level_group < Groups - 1) begin
        next_line = level_line;
        next_group = level_group + 1;
      end else begin
        next_line = -1;
        next_group = -1;
      end
      sample_edge = int'($realtime / Period);
      levels_due = 1'b1;
    end else if (levels_due) begin
      level_line = next_line;
      level_group = next_group;
      for (int c = 0; c < 4; c++)
        adc_4ch12_stim::level[c] = (level_group >= 0) ? 12'(pixel_code(level_line, 4 * level_group + c)) : 12'hfff;
      levels_due = 1'b0;
    end
  end

  // Result collection
  logic [31:0] results[$];
  bit          collecting = 1'b0;

  always @(negedge clk) begin
    if (collecting && res_valid === 1'b1 && res_ready === 1'b1)
      results.push_back(res_data);
  end

  // Stream set-up for the restart tests
  task automatic stream_setup();
    power_up();
    write_ok(AddrLineLen, 32'(LineLength));
    for (int i = 0; i < 2 * LineLength; i++)
      write_ok(stage1(i), to_float(CalibrationStep * i));
    load_instruction(AddrBroadcast, 0, loop_forever(3));
    for (int i = 1; i <= 3; i++)
      load_instruction(AddrBroadcast, i, stream_step(1'b0));
    for (int i = 1; i <= 3; i++)
      load_instruction(AddrPe0, i, stream_step(1'b1));
  endtask

  task automatic stream_start(input logic ready);
    res_ready = ready;
    results.delete();
    collecting = 1'b1;
    write_ok(AddrCtrl, 32'h2);
    write_ok(AddrCmd, 32'h1);
    write_ok(AddrCtrl, 32'h3);
  endtask

  // The next sample edge that takes the given group, as the sensor model counts it
  task automatic wait_group(input int group, output int line, output int edge_index);
    int start;
    start = sample_edge;
    wait (sample_edge != start && taken_group == group);
    line = taken_line;
    edge_index = sample_edge;
  endtask

  // Cut after group 1 of the next line and restart three sample periods
  // later. The group 1 sample edge E follows group 0 by SamplePeriod, and the
  // CTRL write is offered 1 ns after edge E - 2. It can act no earlier than
  // its handshake and no later than the cycle before its response, and a
  // write in cycle n acts from the edge whose sensor_sync cycle is n + 2.
  // A handshake from edge E - 1 on and a response by edge E + CutLatest
  // therefore put it between the decisions of groups 1 and 2, so the cut
  // line gets exactly CutPixels pixels. OVERRUN is read between the writes.
  task automatic cut_and_restart(output int line, output logic [31:0] overrun_between);
    int line_start;
    int sampled_at;
    logic [1:0] resp;
    wait_group(0, line, line_start);
    sampled_at = line_start + SamplePeriod;
    repeat (SamplePeriod - 2) @(posedge clk);
    axi_write(AddrCtrl, 32'h2, resp, 1'b1);
    if (resp !== RespOkay)
      note_error($sformatf("CTRL write answered %0d", resp));
    if (write_taken_edge < sampled_at - 1 || write_answered_edge > sampled_at + CutLatest)
      note_error($sformatf("STREAM_EN write taken at edge %0d and answered at %0d, group 1 sampled at %0d",
                           write_taken_edge, write_answered_edge, sampled_at));
    if (sample_edge != sampled_at || taken_line != line || taken_group != 1)
      note_error($sformatf("sample edge %0d took line %0d group %0d, expected edge %0d line %0d group 1",
                           sample_edge, taken_line, taken_group, sampled_at, line));
    axi_read(AddrOverrun, overrun_between, resp);
    while (edge_now() < sampled_at + 3 * SamplePeriod)
      @(posedge clk);
    write_ok(AddrCtrl, 32'h3);
  endtask

  // Stream check
  // Result k must carry calibration index k mod L, and result line j holds
  // sensor line first + j, where first is the line of result 0. In a cut line
  // the pixels from CutPixels on must be completion zeros. Any other code 0
  // is a dropped pixel, and the dropped pixels must form one run that ends
  // before the last whole line, so storing has resumed by then.
  int stream_lines;
  int stream_dropped;
  int stream_stored;
  int stream_completions;
  int stream_first_drop;
  int stream_last_drop;
  int stream_wrong;

  task automatic check_stream(input int cut_lines[$], output int cut_rows[$]);
    int first_id;
    bit resumed;
    stream_lines = results.size() / LineLength;
    stream_dropped = 0;
    stream_stored = 0;
    stream_completions = 0;
    stream_first_drop = -1;
    stream_last_drop = -1;
    stream_wrong = 0;
    resumed = 1'b0;
    cut_rows.delete();

    first_id = -1;
    if (results.size() > 0 && from_float(results[0]) > 0) begin
      int code;
      code = from_float(results[0]) % CalibrationStep;
      if ((code - 1) % LineLength == 0)
        first_id = (code - 1) / LineLength;
    end
    if (first_id < 0) begin
      note_error("first result is not pixel 0 of a line");
      stream_wrong++;
      return;
    end
    foreach (cut_lines[i])
      cut_rows.push_back((cut_lines[i] - first_id + LineCodes) % LineCodes);

    for (int k = 0; k < stream_lines * LineLength; k++) begin
      int j;
      int p;
      int value;
      int index;
      int code;
      bit completion;
      bit good;
      j = k / LineLength;
      p = k % LineLength;
      value = from_float(results[k]);
      index = value / CalibrationStep;
      code = value % CalibrationStep;
      completion = 1'b0;
      foreach (cut_rows[i])
        if (cut_rows[i] == j && p >= CutPixels)
          completion = 1'b1;
      good = 1'b1;
      if (value < 0 || index != p) begin
        good = 1'b0;
      end else if (completion) begin
        good = code == 0;
        stream_completions++;
      end else if (code == 0) begin
        good = !resumed;
        if (stream_first_drop < 0)
          stream_first_drop = k;
        stream_last_drop = k;
        stream_dropped++;
      end else begin
        good = code == pixel_code(first_id + j, p);
        if (stream_first_drop >= 0)
          resumed = 1'b1;
        stream_stored++;
      end
      if (!good) begin
        stream_wrong++;
        note_error($sformatf("result %0d (line %0d pixel %0d%s): %h, calibration index %0d, code %0d, sensor code %0d",
                             k, j, p, completion ? ", completion" : "", results[k], (value < 0) ? -1 : index,
                             (value < 0) ? -1 : code, pixel_code(first_id + j, p)));
      end
    end
    if (stream_last_drop >= (stream_lines - 1) * LineLength)
      note_error($sformatf("pixels still dropped in the last whole line (result %0d of %0d)", stream_last_drop,
                           stream_lines * LineLength));
  endtask

  // Run on until the chain has drained and a few lines more have come out
  task automatic collect_for(input int cycles);
    repeat (cycles) @(posedge clk);
    collecting = 1'b0;
  endtask

  // Restart: STREAM_EN cleared after groups 0 and 1 of a line and set again
  // three sample periods later. Staging 1 word p holds 8192 p and PE 0 adds it
  // to pixel p, so every result carries the calibration index that its pixel
  // met (r / 8192) and the pixel's code (r mod 8192). The cut line must be
  // completed with +0.0 (code 0) behind its stored pixels.
  task automatic test_restart();
    int lines;
    int first_id;
    int first_code;
    int cut_line;
    int line_id[$];
    int stored;
    int zeros;
    int waited;
    int wrong;
    logic [31:0] overrun;
    logic [1:0]  resp;

    stream_setup();
    stream_start(1'b1);

    // Line of the first result
    waited = 0;
    while (results.size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    first_id = -1;
    if (results.size() > 0 && from_float(results[0]) >= 0) begin
      first_code = from_float(results[0]) % CalibrationStep;
      if (first_code > 0 && (first_code - 1) % LineLength == 0)
        first_id = (first_code - 1) / LineLength;
    end
    if (first_id < 0) begin
      note_error("first result is not pixel 0 of a line");
      cut_line = line_count + LinesBeforeCut - 1;
    end else begin
      cut_line = first_id + LinesBeforeCut;
    end

    // Cut after group 1 and restart
    wait (taken_line % LineCodes == cut_line % LineCodes && taken_group == 1);
    @(posedge clk);
    write_ok(AddrCtrl, 32'h2);
    repeat (3 * 16 - 8) @(posedge clk);
    write_ok(AddrCtrl, 32'h3);

    lines = LinesBeforeCut + 1 + LinesAfterCut;
    waited = 0;
    while (results.size() < lines * LineLength && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);
    collecting = 1'b0;
    if (results.size() < lines * LineLength)
      note_error($sformatf("%0d results of %0d", results.size(), lines * LineLength));

    // Index, code and line of every result
    wrong = 0;
    stored = 0;
    zeros = 0;
    for (int j = 0; j < lines && (j + 1) * LineLength <= results.size(); j++) begin
      int id;
      bit zero_seen;
      id = -1;
      zero_seen = 1'b0;
      for (int p = 0; p < LineLength; p++) begin
        int k;
        int value;
        int index;
        int code;
        bit good;
        k = j * LineLength + p;
        value = from_float(results[k]);
        index = value / CalibrationStep;
        code = value % CalibrationStep;
        if (value < 0) begin
          good = 1'b0;
        end else if (index != p) begin
          good = 1'b0;
        end else if (code == 0) begin
          good = (j == LinesBeforeCut) && p > 0;
          zero_seen = 1'b1;
          if (j == LinesBeforeCut)
            zeros++;
        end else if (zero_seen || code - 1 - p < 0 || (code - 1 - p) % LineLength != 0) begin
          good = 1'b0;
        end else begin
          if (id < 0)
            id = (code - 1 - p) / LineLength;
          good = code == pixel_code(id, p);
          if (j == LinesBeforeCut)
            stored++;
        end
        if (!good) begin
          wrong++;
          note_error($sformatf("result %0d (line %0d pixel %0d): %h, calibration index %0d, code %0d",
                               k, j, p, results[k], (value < 0) ? -1 : index, (value < 0) ? -1 : code));
        end
      end
      line_id.push_back(id);
    end

    // Lines in order: three whole lines, the cut one, then the restarted lines
    for (int j = 1; j < line_id.size(); j++) begin
      int step;
      step = (line_id[j] - line_id[j - 1] + LineCodes) % LineCodes;
      if (line_id[j] < 0 || line_id[j - 1] < 0)
        continue;
      if (j == LinesBeforeCut + 1 ? step < 1 : step != 1)
        note_error($sformatf("result line %0d is sensor line %0d after %0d", j, line_id[j], line_id[j - 1]));
    end
    if (line_id.size() > LinesBeforeCut && zeros == 0)
      note_error("the cut line has no completion zeros");

    axi_read(AddrOverrun, overrun, resp);
    if (resp !== RespOkay || overrun !== 32'd0)
      note_error($sformatf("OVERRUN %0d (response %0d), expected 0", overrun, resp));
    $display("restart: %0d results, %0d wrong; cut line %0d stored and %0d zeros; OVERRUN %0d",
             results.size(), wrong, stored, zeros, overrun);
  endtask

  // Restart in an overrun: results held off until the buffer is full and
  // OVERRUN has risen, then a line cut and restarted while the writer drops.
  // Its pixels and those of the next lines are dropped, and the zeros that
  // complete it join the zeros owed, uncounted.
  task automatic test_restart_overrun();
    int waited;
    int cut_line;
    int cut_lines[$];
    int cut_rows[$];
    logic [31:0] overrun;
    logic [31:0] overrun_between;
    logic [1:0]  resp;

    stream_setup();
    stream_start(1'b0);

    // Hold off until pixels are dropped
    waited = 0;
    do begin
      repeat (64) @(posedge clk);
      axi_read(AddrOverrun, overrun, resp);
      waited++;
    end while (overrun == 32'd0 && waited < 100);
    if (overrun == 32'd0)
      note_error("OVERRUN still 0 with the results held off");

    // Cut a line that starts after the first drop
    cut_and_restart(cut_line, overrun_between);
    cut_lines.push_back(cut_line);
    repeat (2 * Groups * SamplePeriod) @(posedge clk);
    after_edge();
    res_ready = 1'b1;
    collect_for(2400);

    check_stream(cut_lines, cut_rows);
    axi_read(AddrOverrun, overrun, resp);
    if (stream_wrong == 0) begin
      if (stream_completions != LineLength - CutPixels)
        note_error($sformatf("%0d completion zeros checked, expected %0d", stream_completions,
                             LineLength - CutPixels));
      if (stream_first_drop < BufferWords)
        note_error($sformatf("first pixel dropped after %0d stored, with %0d words of buffer", stream_first_drop,
                             BufferWords));
      if (stream_first_drop < 0 || stream_first_drop >= cut_rows[0] * LineLength ||
          stream_last_drop < (cut_rows[0] + 1) * LineLength)
        note_error($sformatf("cut line %0d is not inside the dropped run (results %0d to %0d)", cut_rows[0],
                             stream_first_drop, stream_last_drop));
    end
    if (resp !== RespOkay || overrun !== 32'(stream_dropped))
      note_error($sformatf("OVERRUN %0d (response %0d), expected %0d dropped pixels", overrun, resp,
                           stream_dropped));
    $display("restart_overrun: %0d results, %0d wrong; %0d stored, %0d dropped (results %0d to %0d), %0d completion zeros at line %0d; OVERRUN %0d",
             results.size(), stream_wrong, stream_stored, stream_dropped, stream_first_drop, stream_last_drop,
             stream_completions, cut_rows.size() > 0 ? cut_rows[0] : -1, overrun);
  endtask

  // Two cuts: results held off so that the zeros completing the first cut
  // line are still owed when the next line is cut as well. The line after the
  // second cut is dropped from its first pixel on until the backlog, both
  // completions included, has been sent.
  task automatic test_restart_twice();
    int first_cut;
    int second_cut;
    int cut_lines[$];
    int cut_rows[$];
    logic [31:0] overrun;
    logic [31:0] overrun_first;
    logic [31:0] overrun_second;
    logic [31:0] overrun_held;
    logic [1:0]  resp;

    stream_setup();
    stream_start(1'b0);

    // Backlog in staging 0, well short of the buffer
    repeat (HeldLines * Groups * SamplePeriod) @(posedge clk);

    cut_and_restart(first_cut, overrun_first);
    cut_and_restart(second_cut, overrun_second);
    cut_lines.push_back(first_cut);
    cut_lines.push_back(second_cut);
    repeat (2 * Groups * SamplePeriod) @(posedge clk);
    axi_read(AddrOverrun, overrun_held, resp);
    after_edge();
    res_ready = 1'b1;
    collect_for(1600);

    check_stream(cut_lines, cut_rows);
    axi_read(AddrOverrun, overrun, resp);
    if (overrun_first !== 32'd0 || overrun_second !== 32'd0)
      note_error($sformatf("OVERRUN %0d during the first cut and %0d during the second, expected 0", overrun_first,
                           overrun_second));
    if (overrun_held === 32'd0)
      note_error("OVERRUN 0 two lines after the second cut, with its completion still owed");
    if (stream_wrong == 0) begin
      if (cut_rows[1] != cut_rows[0] + 1)
        note_error($sformatf("cut lines %0d and %0d do not follow each other", cut_rows[0], cut_rows[1]));
      if (stream_completions != 2 * (LineLength - CutPixels))
        note_error($sformatf("%0d completion zeros checked, expected %0d", stream_completions,
                             2 * (LineLength - CutPixels)));
      if (stream_first_drop != (cut_rows[1] + 1) * LineLength)
        note_error($sformatf("first dropped pixel is result %0d, expected pixel 0 of line %0d (result %0d)",
                             stream_first_drop, cut_rows[1] + 1, (cut_rows[1] + 1) * LineLength));
    end
    if (resp !== RespOkay || overrun !== 32'(stream_dropped))
      note_error($sformatf("OVERRUN %0d (response %0d), expected %0d dropped pixels", overrun, resp,
                           stream_dropped));
    $display("restart_twice: %0d results, %0d wrong; cuts at lines %0d and %0d; %0d stored, %0d dropped (results %0d to %0d), %0d completion zeros; OVERRUN %0d, %0d before the release",
             results.size(), stream_wrong, cut_rows.size() > 0 ? cut_rows[0] : -1,
             cut_rows.size() > 1 ? cut_rows[1] : -1, stream_stored, stream_dropped, stream_first_drop,
             stream_last_drop, stream_completions, overrun, overrun_held);
  endtask

  // AXI reset: a read or write is taken and its response held with the ready
  // low, then axi_aresetn is pulled low for a given number of core cycles,
  // starting in either core cycle of an axi_aclk period. The ready rises
  // after the first axi_aclk edge that samples the pin low, and a new
  // request is offered as the pin rises. The caught request must get no
  // response, and the new one exactly one.
  task automatic axi_reset_case(input bit write_case, input int phase, input int width, input int tag,
                                output bit good);
    int index;
    int waited;
    int fall;
    int rise;
    int first_low;
    int first_high;
    int stale_edge;
    int taken;
    int answered;
    int beats;
    int stale_beats;
    int other_beats;
    bit address_done;
    bit data_done;
    bit held;
    logic [1:0]  resp;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    string       kind;

    kind = write_case ? "write" : "read";
    old_value = 32'h4a000000 + 32'(tag);
    new_value = 32'h45000000 + 32'(tag);
    write_ok(stage1(OldWord), old_value);
    write_ok(stage1(NewWord), write_case ? ~new_value : new_value);

    // Request left waiting
    address_done = 1'b0;
    data_done = !write_case;
    held = 1'b0;
    waited = 0;
    axi_sample_point(index);
    after_edge();
    if (write_case) begin
      awaddr = stage1(OldWord);
      wdata = old_value;
      wstrb = 4'hf;
      awvalid = 1'b1;
      wvalid = 1'b1;
    end else begin
      araddr = stage1(OldWord);
      arvalid = 1'b1;
    end
    while (!held) begin
      axi_sample_point(index);
      if ((awvalid && awready) || (arvalid && arready))
        address_done = 1'b1;
      if (wvalid && wready)
        data_done = 1'b1;
      if (write_case ? bvalid : rvalid)
        held = 1'b1;
      after_edge();
      if (address_done) begin
        awvalid = 1'b0;
        arvalid = 1'b0;
      end
      if (data_done)
        wvalid = 1'b0;
      if (++waited > AxiLimit)
        $fatal(1, "%s: %s of staging 1 not answered", test_name, kind);
    end
    repeat (2)
      axi_sample_point(index);
    after_edge();

    // Pulse, with the new request offered as the pin rises
    fall = index + 2 + phase;
    rise = fall + width;
    first_low = -1;
    first_high = -1;
    stale_edge = -1;
    taken = -1;
    answered = -1;
    beats = 0;
    stale_beats = 0;
    other_beats = 0;
    address_done = 1'b0;
    data_done = !write_case;
    do begin
      sample_point(index);
      if (axi_edge(index) && index > rise) begin
        if (first_high < 0)
          first_high = index;
        if (taken < 0 && (rvalid || bvalid) && stale_edge < 0)
          stale_edge = index;
        if ((write_case ? bvalid && bready : rvalid && rready)) begin
          if (taken < 0) begin
            stale_beats++;
          end else begin
            beats++;
            resp = write_case ? bresp : rresp;
            data = rdata;
            if (answered < 0)
              answered = index;
          end
        end
        if ((write_case ? rvalid && rready : bvalid && bready))
          other_beats++;
        if ((awvalid && awready) || (arvalid && arready))
          address_done = 1'b1;
        if (wvalid && wready)
          data_done = 1'b1;
        if (taken < 0 && address_done && data_done)
          taken = index;
      end
      after_edge();
      if (index == fall)
        axi_aresetn = 1'b0;
      if (first_low < 0 && axi_edge(index) && index > fall) begin
        first_low = index;
        rready = 1'b1;
        bready = 1'b1;
      end
      if (index == rise) begin
        axi_aresetn = 1'b1;
        if (write_case) begin
          awaddr = stage1(NewWord);
          wdata = new_value;
          wstrb = 4'hf;
          awvalid = 1'b1;
          wvalid = 1'b1;
        end else begin
          araddr = stage1(NewWord);
          arvalid = 1'b1;
        end
      end
      if (address_done) begin
        awvalid = 1'b0;
        arvalid = 1'b0;
      end
      if (data_done)
        wvalid = 1'b0;
    end while (index < rise + AxiLimit / 2 && !(answered >= 0 && index > answered + 16));
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    repeat (16) @(posedge clk);
    rready = 1'b0;
    bready = 1'b0;

    // Outcome
    good = 1'b1;
    if (stale_edge >= 0) begin
      good = 1'b0;
      note_error($sformatf("%s, phase %0d, %0d cycles: %s high at the axi_aclk edge %0d cycles after the first with the pin high",
                           kind, phase, width, write_case ? "BVALID" : "RVALID", stale_edge - first_high));
    end
    if (taken < 0) begin
      good = 1'b0;
      note_error($sformatf("%s, phase %0d, %0d cycles: new request not taken", kind, phase, width));
    end else if (stale_beats != 0 || beats != 1 || other_beats != 0) begin
      good = 1'b0;
      note_error($sformatf("%s, phase %0d, %0d cycles: %0d responses taken before the new request, %0d after it and %0d of the other kind, expected one after it",
                           kind, phase, width, stale_beats, beats, other_beats));
    end else if (resp !== RespOkay || (!write_case && data !== new_value)) begin
      good = 1'b0;
      note_error($sformatf("%s, phase %0d, %0d cycles: new request answered %0d %h", kind, phase, width, resp,
                           write_case ? 32'h0 : data));
    end
    if (write_case) begin
      axi_read(stage1(NewWord), data, resp);
      if (resp !== RespOkay || data !== new_value) begin
        good = 1'b0;
        note_error($sformatf("write, phase %0d, %0d cycles: staging 1 word %0d reads %h", phase, width, NewWord, data));
      end
    end
    repeat (16) @(posedge clk);
  endtask

  task automatic test_axi_reset();
    int cases;
    int failed;
    bit good;
    power_up();
    cases = 0;
    failed = 0;
    for (int write_case = 0; write_case < 2; write_case++)
      for (int phase = 0; phase < 2; phase++)
        for (int width = 2; width <= 8; width++) begin
          axi_reset_case(write_case[0], phase, width, cases, good);
          cases++;
          if (!good)
            failed++;
        end
    $display("axi_reset: %0d cases, %0d wrong", cases, failed);
  endtask

  // Core reset: a read of CTRL or a write of staging 1 offered from two
  // cycles before rst_n falls to four after it, with rst_n low for 3 to 8
  // cycles, falling in either core cycle of an axi_aclk period. Edge 0 is the
  // first clk edge that samples rst_n low, and the core domain is in reset
  // from edge 1 to the edge after the first that samples it high. No
  // handshake may fall in edges 2 to that edge.
  task automatic core_reset_case(input bit write_case, input int phase, input int width, input int offset,
                                 input int tag, output bit good);
    int index;
    int current;
    int fall;
    int address_edge;
    int data_edge;
    int taken;
    int answered;
    int beats;
    logic [1:0]  resp;
    logic [31:0] data;
    logic [31:0] new_value;
    string       name;

    name = $sformatf("%s, phase %0d, %0d cycles, offset %0d", write_case ? "write" : "read", phase, width, offset);
    new_value = 32'h5a000000 + 32'(tag);
    if (write_case)
      write_ok(stage1(WrittenWord), ~new_value);
    else
      write_ok(AddrCtrl, CtrlBefore);
    repeat (8) @(posedge clk);

    rready = 1'b1;
    bready = 1'b1;
    @(posedge axi_aclk);
    current = edge_now();
    fall = current + 4 + phase;
    address_edge = -100;
    data_edge = -100;
    answered = -100;
    beats = 0;
    do begin
      sample_point(index);
      if (axi_edge(index)) begin
        if ((awvalid && awready) || (arvalid && arready))
          address_edge = index - (fall + 1);
        if (wvalid && wready)
          data_edge = index - (fall + 1);
        if (write_case ? bvalid && bready : rvalid && rready) begin
          beats++;
          resp = write_case ? bresp : rresp;
          data = rdata;
          answered = index - (fall + 1);
        end
        if (write_case ? rvalid && rready : bvalid && bready)
          beats++;
      end
      after_edge();
      if (index == fall)
        rst_n = 1'b0;
      if (index == fall + width)
        rst_n = 1'b1;
      if (index == fall + offset) begin
        if (write_case) begin
          awaddr = stage1(WrittenWord);
          wdata = new_value;
          wstrb = 4'hf;
          awvalid = 1'b1;
          wvalid = 1'b1;
        end else begin
          araddr = AddrCtrl;
          arvalid = 1'b1;
        end
      end
      if (address_edge > -100) begin
        awvalid = 1'b0;
        arvalid = 1'b0;
      end
      if (write_case && data_edge > -100)
        wvalid = 1'b0;
    end while (index < fall + 120 && !(answered > -100 && index > fall + answered + 16));
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    repeat (16) @(posedge clk);
    rready = 1'b0;
    bready = 1'b0;

    // Outcome
    good = 1'b1;
    if (!write_case)
      data_edge = address_edge;
    taken = (address_edge > data_edge) ? address_edge : data_edge;
    if (address_edge == -100 || data_edge == -100) begin
      good = 1'b0;
      note_error($sformatf("%s: not taken", name));
    end else begin
      if (address_edge >= 2 && address_edge <= width + 1) begin
        good = 1'b0;
        note_error($sformatf("%s: %s handshake at edge %0d, core in reset from edge 1 to %0d", name,
                             write_case ? "AW" : "AR", address_edge, width + 1));
      end
      if (write_case && data_edge >= 2 && data_edge <= width + 1) begin
        good = 1'b0;
        note_error($sformatf("%s: W handshake at edge %0d, core in reset from edge 1 to %0d", name, data_edge,
                             width + 1));
      end
      if (beats != 1 || answered <= taken) begin
        good = 1'b0;
        note_error($sformatf("%s: %0d responses", name, beats));
      end else if (taken <= 1) begin
        if (!(resp === RespSlverr && (write_case || data === 32'h0)) &&
            !(resp === RespOkay && (write_case || data === CtrlBefore))) begin
          good = 1'b0;
          note_error($sformatf("%s: taken at edge %0d, answered %0d %h", name, taken, resp, data));
        end
      end else if (resp !== RespOkay || (!write_case && data !== 32'h0)) begin
        good = 1'b0;
        note_error($sformatf("%s: taken at edge %0d, answered %0d %h, expected OKAY 0", name, taken, resp,
                             write_case ? 32'h0 : data));
      end
    end
    if (write_case && good && resp === RespOkay) begin
      axi_read(stage1(WrittenWord), data, resp);
      if (resp !== RespOkay || data !== new_value) begin
        good = 1'b0;
        note_error($sformatf("%s: staging 1 word %0d reads %h after an OKAY write of %h", name, WrittenWord, data, new_value));
      end
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic test_core_reset();
    int cases;
    int failed;
    bit good;
    power_up();
    cases = 0;
    failed = 0;
    for (int write_case = 0; write_case < 2; write_case++)
      for (int phase = 0; phase < 2; phase++)
        for (int width = 3; width <= 8; width++)
          for (int offset = -2; offset <= 4; offset++) begin
            core_reset_case(write_case[0], phase, width, offset, cases, good);
            cases++;
            if (!good)
              failed++;
          end
    $display("core_reset: %0d cases, %0d wrong", cases, failed);
  endtask

  // Sequence
  task automatic run_test(input string name);
    test_name = name;
    errors = 0;
    if (name == "restart")
      test_restart();
    else if (name == "restart_overrun")
      test_restart_overrun();
    else if (name == "restart_twice")
      test_restart_twice();
    else if (name == "axi_reset")
      test_axi_reset();
    else
      test_core_reset();
    if (errors == 0) begin
      passed_tests++;
      $display("%s: PASS", name);
    end else begin
      failed_tests++;
      $error("%s: FAIL, %0d errors", name, errors);
    end
  endtask

  initial begin
    string selected;
    if (!$value$plusargs("test=%s", selected))
      selected = "all";
    if (selected == "all") begin
      run_test("restart");
      run_test("restart_overrun");
      run_test("restart_twice");
      run_test("axi_reset");
      run_test("core_reset");
    end else if (selected == "restart" || selected == "restart_overrun" || selected == "restart_twice" ||
                 selected == "axi_reset" || selected == "core_reset") begin
      run_test(selected);
    end else begin
      $fatal(1, "unknown test %s", selected);
    end
    if (failed_tests > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "top_protocol: %0d passed, %0d failed", passed_tests, failed_tests);
    end
    $display("top_protocol: %0d passed, 0 failed", passed_tests);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #4ms;
    $fatal(1, "top_protocol: watchdog in %s", test_name);
  end

endmodule
