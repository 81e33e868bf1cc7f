// Smoke bench for one PE: programs it over cfg_, streams X and Y, and checks
// results, link latencies, stalls, loops, jumps, halt and the counters.
module pe_smoke_tb;

  typedef struct packed {
    logic [2:0] kind;
    logic       add_en;
    logic       add_sub;
    logic [4:0] add_dst;
    logic [4:0] add_a;
    logic [4:0] add_b;
    logic       mul_en;
    logic [4:0] mul_dst;
    logic [4:0] mul_a;
    logic [4:0] mul_b;
    logic       pop_x;
    logic       pop_y;
    logic       push_x;
    logic       push_x_mul;
    logic       push_y;
    logic       push_y_mul;
    logic [1:0] d0_op;
    logic [1:0] d1_op;
    logic       d0_inc;
    logic       d1_inc;
    logic [5:0] d0_off;
    logic [5:0] d1_off;
    logic [3:0] reserved;
  } instruction_t;

  localparam logic [4:0] SrcX = 5'd24;
  localparam logic [4:0] SrcY = 5'd25;
  localparam logic [4:0] SrcD0 = 5'd26;
  localparam logic [4:0] SrcD1 = 5'd27;
  localparam logic [4:0] SrcZero = 5'd28;
  localparam logic [4:0] SrcOne = 5'd29;
  localparam logic [4:0] SrcMinusOne = 5'd30;
  localparam logic [4:0] SrcHalf = 5'd31;
  localparam logic [4:0] NoDst = 5'd31;

  localparam logic [31:0] FpHalf = 32'h3F00_0000;
  localparam logic [31:0] FpOne = 32'h3F80_0000;
  localparam logic [31:0] FpTwo = 32'h4000_0000;
  localparam logic [31:0] FpThree = 32'h4040_0000;

  localparam logic [11:0] AddrCtrl = 12'h800;
  localparam logic [11:0] AddrCycles = 12'h801;
  localparam logic [11:0] AddrAdds = 12'h802;
  localparam logic [11:0] AddrMuls = 12'h803;
  localparam logic [11:0] AddrWrap = 12'h804;

  logic        clk;
  logic        rst_n;
  logic [3:0]  scan_out;
  logic        xin_valid;
  logic [31:0] xin_data;
  logic        xin_credit;
  logic        yin_valid;
  logic [31:0] yin_data;
  logic        yin_credit;
  logic        xout_valid;
  logic [31:0] xout_data;
  logic        xout_credit;
  logic        yout_valid;
  logic [31:0] yout_data;
  logic        yout_credit;
  logic        cfg_valid;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        sts_rvalid;
  logic [31:0] sts_rdata;
  logic        sts_running;
  int          x_gap;
  int          y_gap;
  logic        x_hold;
  logic        y_hold;

  int          passed;
  int          failed;
  int          cycle;
  int          xin_cycles [$];
  int          xout_cycles [$];
  int          xout_credit_cycles [$];
  int          stall_cycles;
  logic [63:0] program_words [$];
  logic [31:0] x_words [12];
  logic [31:0] y_words [12];
  logic [31:0] expected [$];
  logic [31:0] value;

  lullaby_pe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .xin_valid   (xin_valid),
    .xin_data    (xin_data),
    .xin_credit  (xin_credit),
    .yin_valid   (yin_valid),
    .yin_data    (yin_data),
    .yin_credit  (yin_credit),
    .xout_valid  (xout_valid),
    .xout_data   (xout_data),
    .xout_credit (xout_credit),
    .yout_valid  (yout_valid),
    .yout_data   (yout_data),
    .yout_credit (yout_credit),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .sts_rvalid  (sts_rvalid),
    .sts_rdata   (sts_rdata),
    .sts_running (sts_running)
  );

  // Neighbour models, cleared on the same edge as the PE, as the top does on start
  link_sender x_sender (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (dut.start),
    .valid  (xin_valid),
    .data   (xin_data),
    .credit (xin_credit),
    .gap    (x_gap)
  );

  link_sender y_sender (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (dut.start),
    .valid  (yin_valid),
    .data   (yin_data),
    .credit (yin_credit),
    .gap    (y_gap)
  );

  link_receiver x_receiver (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (dut.start),
    .valid  (xout_valid),
    .data   (xout_data),
    .credit (xout_credit),
    .hold   (x_hold)
  );

  link_receiver y_receiver (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (dut.start),
    .valid  (yout_valid),
    .data   (yout_data),
    .credit (yout_credit),
    .hold   (y_hold)
  );

  // Clock and monitors
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle++;
    if (xin_valid)
      xin_cycles.push_back(cycle);
    if (xout_valid)
      xout_cycles.push_back(cycle);
    if (xout_credit)
      xout_credit_cycles.push_back(cycle);
    if (dut.stall)
      stall_cycles++;
  end

  // Checks and encodings
  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0d: %s", cycle, what);
    end
  endtask

  // FP32 from a double and back, by repacking the fields. The mantissa is cut,
  // not rounded, so these serve only the exact values that the bench uses. We
  // avoid shortreal because one of the simulators keeps it as a double.
  function automatic logic [31:0] fp(input real number);
    logic [63:0] bits;
    bits = $realtobits(number);
    if (bits[62:0] == 63'd0)
      return {bits[63], 31'd0};
    return {bits[63], 8'(bits[62:52] - 11'd896), bits[51:29]};
  endfunction

  function automatic real real_of(input logic [31:0] word);
    if (word[30:0] == 31'd0)
      return 0.0;
    return $bitstoreal({word[31], 11'(word[30:23]) + 11'd896, word[22:0], 29'd0});
  endfunction

  function automatic instruction_t nop();
    instruction_t word;
    word = '0;
    word.add_dst = NoDst;
    word.mul_dst = NoDst;
    return word;
  endfunction

  function automatic logic [63:0] sequencer_word(input int kind, input int address, input int count);
    return {3'(kind), 36'd0, 9'(address), 16'(count)};
  endfunction

  // Configuration port, one request every other cycle. Requests are driven
  // on the falling edge to keep clear of races with the design's flops.
  task automatic cfg_send(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    cfg_send(1'b0, address, 32'd0);
    check(!sts_rvalid, "sts_rvalid one cycle after the request");
    @(negedge clk);
    check(sts_rvalid, "sts_rvalid two cycles after the request");
    data = sts_rdata;
  endtask

  task automatic load_program();
    for (int i = 0; i < program_words.size(); i++) begin
      cfg_send(1'b1, {2'b00, 9'(i), 1'b1}, program_words[i][63:32]);
      cfg_send(1'b1, {2'b00, 9'(i), 1'b0}, program_words[i][31:0]);
    end
  endtask

  task automatic start_pe();
    x_receiver.received.delete();
    y_receiver.received.delete();
    xin_cycles.delete();
    xout_cycles.delete();
    xout_credit_cycles.delete();
    stall_cycles = 0;
    cfg_send(1'b1, AddrCtrl, 32'd1);

    // A word that reaches the PE by the start edge is dropped, as at the top,
    // so the senders begin two cycles later
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_idle(input string phase);
    int waited;
    logic [31:0] status;
    waited = 0;
    status = 32'd1;
    while (status[0] && (waited < 400)) begin
      repeat (10) @(posedge clk);
      cfg_read(AddrCtrl, status);
      waited++;
    end
    check(!status[0], {phase, ": running falls"});
  endtask

  task automatic wait_received(input int x_count, input int y_count);
    int waited;
    waited = 0;
    while (((x_receiver.received.size() < x_count) || (y_receiver.received.size() < y_count)) && (waited < 2000)) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic check_counters(input string phase, input int adds, input int muls);
    logic [31:0] count;
    cfg_read(AddrAdds, count);
    check(count == 32'(adds), $sformatf("%s: PE_ADDS %0d, expected %0d", phase, count, adds));
    cfg_read(AddrMuls, count);
    check(count == 32'(muls), $sformatf("%s: PE_MULS %0d, expected %0d", phase, count, muls));
  endtask

  task automatic check_words(input string phase, input logic [31:0] got [$], input logic [31:0] want [$]);
    check(got.size() == want.size(), $sformatf("%s: %0d words, expected %0d", phase, got.size(), want.size()));
    for (int i = 0; (i < got.size()) && (i < want.size()); i++)
      check(got[i] == want[i], $sformatf("%s: word %0d is %h, expected %h", phase, i, got[i], want[i]));
  endtask

  initial begin
    instruction_t word;
    logic [31:0] cycles_a;

    passed = 0;
    failed = 0;
    cycle = 0;
    x_gap = 0;
    y_gap = 0;
    x_hold = 1'b0;
    y_hold = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 12'd0;
    cfg_wdata = 32'd0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    for (int i = 0; i < 12; i++) begin
      x_words[i] = fp(real'(i + 1));
      y_words[i] = fp(0.25 * real'(i + 3));
    end
    check(x_words[0] == FpOne, "bench encodes 1.0");
    check(real_of(y_words[3]) == 1.5, "bench decodes 1.5");

    // Reset state and PE_WRAP
    cfg_read(AddrWrap, value);
    check(value == 32'd0, "PE_WRAP resets to 0");
    cfg_send(1'b1, AddrWrap, 32'd12);
    cfg_read(AddrWrap, value);
    check(value == 32'd12, "PE_WRAP reads back");
    cfg_read(12'h900, value);
    check(value == 32'd0, "unknown address reads 0");
    check(scan_out == 4'd0, "scan_out tied low");

    // A: stall on an empty X queue, 8 cycles from xin to xout. Five
    // instructions follow each pop, so its result leaves W before the next
    // pop stalls the pipeline.
    program_words.delete();
    program_words.push_back(sequencer_word(1, 6, 12));
    word = nop();
    word.add_en = 1'b1;
    word.add_a = SrcX;
    word.add_b = SrcZero;
    word.pop_x = 1'b1;
    word.push_x = 1'b1;
    program_words.push_back(word);
    for (int i = 0; i < 5; i++)
      program_words.push_back(nop());
    program_words.push_back(sequencer_word(4, 0, 0));
    program_words.push_back(64'd0);
    program_words.push_back(64'd0);
    load_program();
    x_gap = 20;
    start_pe();
    repeat (10) @(posedge clk);
    for (int i = 0; i < 12; i++)
      x_sender.send(x_words[i]);
    wait_received(12, 0);
    wait_idle("A");
    expected.delete();
    for (int i = 0; i < 12; i++)
      expected.push_back(x_words[i]);
    check_words("A xout", x_receiver.received, expected);
    check(xout_cycles.size() == 12, "A: twelve xout words");
    for (int i = 0; (i < xin_cycles.size()) && (i < xout_cycles.size()); i++)
      check(xout_cycles[i] - xin_cycles[i] == 8, $sformatf("A: word %0d xin to xout %0d cycles, expected 8", i, xout_cycles[i] - xin_cycles[i]));
    check(stall_cycles > 100, $sformatf("A: %0d stalled cycles", stall_cycles));
    check_counters("A", 12, 0);
    cfg_read(AddrCycles, cycles_a);
    check(cycles_a > 200, $sformatf("A: PE_CYCLES %0d", cycles_a));
    x_gap = 0;

    // B: full rate, credit stall on X, configuration write while running
    program_words.delete();
    program_words.push_back(sequencer_word(1, 3, 4));
    for (int i = 0; i < 3; i++) begin
      word = nop();
      word.add_en = 1'b1;
      word.add_a = SrcX;
      word.add_b = SrcY;
      word.mul_en = 1'b1;
      word.mul_a = SrcX;
      word.mul_b = SrcY;
      word.pop_x = 1'b1;
      word.pop_y = 1'b1;
      word.push_x = 1'b1;
      word.push_y = 1'b1;
      word.push_y_mul = 1'b1;
      word.d0_op = 2'd2;
      word.d0_inc = 1'b1;
      if (i == 2) begin
        word.add_dst = 5'd5;
        word.mul_dst = 5'd5;
      end
      program_words.push_back(word);
    end
    program_words.push_back(sequencer_word(4, 0, 0));
    program_words.push_back(64'd0);
    program_words.push_back(64'd0);
    load_program();
    x_hold = 1'b1;
    start_pe();
    for (int i = 0; i < 12; i++) begin
      x_sender.send(x_words[i]);
      y_sender.send(y_words[i]);
    end
    repeat (6) @(posedge clk);
    cfg_send(1'b1, 12'h600, FpThree);
    repeat (60) @(posedge clk);
    check(xout_cycles.size() == 8, $sformatf("B: %0d xout words sent against 8 credits", xout_cycles.size()));
    x_hold = 1'b0;
    wait_received(12, 12);
    wait_idle("B");
    expected.delete();
    for (int i = 0; i < 12; i++)
      expected.push_back(fp(real_of(x_words[i]) + real_of(y_words[i])));
    check_words("B xout", x_receiver.received, expected);
    expected.delete();
    for (int i = 0; i < 12; i++)
      expected.push_back(fp(real_of(x_words[i]) * real_of(y_words[i])));
    check_words("B yout", y_receiver.received, expected);
    check((xout_cycles.size() > 8) && (xout_credit_cycles.size() > 0), "B: words after the credit stall");
    if ((xout_cycles.size() > 8) && (xout_credit_cycles.size() > 0))
      check(xout_cycles[8] - xout_credit_cycles[0] == 3, $sformatf("B: credit to next word %0d cycles, expected 3", xout_cycles[8] - xout_credit_cycles[0]));
    check(x_receiver.overflows == 0, "B: no overflow at the east neighbour");
    check_counters("B", 12, 12);

    // C: data SRAM reads, register timing, constants, subtract, jump and halt
    program_words.delete();
    word = nop();
    word.d0_op = 2'd1;
    word.d0_inc = 1'b1;
    word.d1_op = 2'd1;
    program_words.push_back(word);
    word = nop();
    word.d0_op = 2'd1;
    word.d0_inc = 1'b1;
    word.add_en = 1'b1;
    word.add_a = SrcOne;
    word.add_b = SrcOne;
    word.add_dst = 5'd5;
    program_words.push_back(word);
    word = nop();
    word.add_en = 1'b1;
    word.add_a = SrcD0;
    word.add_b = SrcOne;
    word.add_dst = 5'd2;
    word.mul_en = 1'b1;
    word.mul_a = SrcD0;
    word.mul_b = SrcMinusOne;
    word.mul_dst = 5'd3;
    program_words.push_back(word);
    word = nop();
    word.add_en = 1'b1;
    word.add_sub = 1'b1;
    word.add_a = SrcD0;
    word.add_b = SrcHalf;
    word.add_dst = 5'd4;
    word.mul_en = 1'b1;
    word.mul_a = SrcD1;
    word.mul_b = SrcHalf;
    word.mul_dst = 5'd7;
    program_words.push_back(word);
    word = nop();
    word.add_en = 1'b1;
    word.add_a = SrcHalf;
    word.add_b = SrcZero;
    word.d1_op = 2'd2;
    program_words.push_back(word);
    program_words.push_back(nop());
    for (int i = 0; i < 2; i++) begin
      word = nop();
      word.add_en = 1'b1;
      word.add_a = 5'd5;
      word.add_b = SrcZero;
      word.push_x = 1'b1;
      program_words.push_back(word);
    end
    word = nop();
    word.add_en = 1'b1;
    word.add_a = 5'd2;
    word.add_b = 5'd3;
    word.push_x = 1'b1;
    program_words.push_back(word);
    word = nop();
    word.add_en = 1'b1;
    word.add_a = 5'd2;
    word.add_b = SrcZero;
    word.push_x = 1'b1;
    word.mul_en = 1'b1;
    word.mul_a = 5'd4;
    word.mul_b = 5'd7;
    word.push_y = 1'b1;
    word.push_y_mul = 1'b1;

    // This read meets the write of instruction 4 in W and is not done
    word.d1_op = 2'd1;
    word.d1_off = 6'd1;
    program_words.push_back(word);
    program_words.push_back(sequencer_word(3, 14, 0));
    word = nop();
    word.add_en = 1'b1;
    word.add_a = 5'd3;
    word.add_b = SrcZero;
    word.push_x = 1'b1;
    program_words.push_back(word);
    word.add_a = SrcHalf;
    word.mul_en = 1'b1;
    word.mul_a = SrcD1;
    word.mul_b = SrcOne;
    word.push_y = 1'b1;
    word.push_y_mul = 1'b1;
    program_words.push_back(word);
    word = nop();
    word.add_en = 1'b1;
    word.add_a = SrcMinusOne;
    word.add_b = SrcZero;
    word.push_x = 1'b1;
    program_words.push_back(word);
    program_words.push_back(sequencer_word(4, 0, 0));
    word.add_a = SrcOne;
    program_words.push_back(word);
    program_words.push_back(word);
    load_program();
    start_pe();
    wait_idle("C");
    wait_received(6, 2);
    expected.delete();
    expected.push_back(fp(real_of(x_words[11]) * real_of(y_words[11])));
    expected.push_back(FpTwo);
    expected.push_back(FpOne);
    expected.push_back(fp(real_of(x_words[0]) + real_of(y_words[0]) + 1.0));
    expected.push_back(fp(-(real_of(x_words[0]) + real_of(y_words[0]))));
    expected.push_back(FpHalf);
    check_words("C xout", x_receiver.received, expected);
    expected.delete();
    expected.push_back(fp((real_of(x_words[1]) + real_of(y_words[1]) - 0.5) * 1.5));
    expected.push_back(FpThree);
    check_words("C yout", y_receiver.received, expected);
    check_counters("C", 10, 4);

    // D: nested loops ending on one instruction
    program_words.delete();
    program_words.push_back(sequencer_word(2, 6, 2));
    program_words.push_back(sequencer_word(1, 6, 3));
    for (int i = 0; i < 4; i++)
      program_words.push_back(nop());
    word = nop();
    word.add_en = 1'b1;
    word.add_a = SrcOne;
    word.add_b = SrcZero;
    word.push_x = 1'b1;
    program_words.push_back(word);
    word.add_a = SrcHalf;
    program_words.push_back(word);
    program_words.push_back(sequencer_word(4, 0, 0));
    program_words.push_back(64'd0);
    program_words.push_back(64'd0);
    load_program();
    start_pe();
    wait_idle("D");
    wait_received(7, 0);
    expected.delete();
    for (int i = 0; i < 6; i++)
      expected.push_back(FpOne);
    expected.push_back(FpHalf);
    check_words("D xout", x_receiver.received, expected);
    check_counters("D", 7, 0);

    // E: endless loop stopped by a halt request, then restarted
    program_words.delete();
    program_words.push_back(sequencer_word(1, 3, 0));
    word = nop();
    word.add_en = 1'b1;
    word.add_a = SrcOne;
    word.add_b = SrcZero;
    word.push_x = 1'b1;
    for (int i = 0; i < 3; i++)
      program_words.push_back(word);
    load_program();
    for (int pass = 0; pass < 2; pass++) begin
      start_pe();
      repeat (20) @(posedge clk);

      // Program writes to an unused word while running stall for a cycle each
      cfg_send(1'b1, 12'h021, 32'hFFFF_FFFF);
      cfg_send(1'b1, 12'h020, 32'hFFFF_FFFF);
      repeat (20) @(posedge clk);
      cfg_read(AddrCtrl, value);
      check(value[0], "E: running before the halt");
      cfg_send(1'b1, AddrCtrl, 32'd2);
      wait_idle("E");
      repeat (30) @(posedge clk);
      cfg_read(AddrAdds, value);
      check(value == 32'(x_receiver.received.size()), $sformatf("E: PE_ADDS %0d against %0d words", value, x_receiver.received.size()));
      check(value > 20, $sformatf("E: %0d adds before the halt", value));
      cfg_read(AddrCycles, value);
      check((value > 20) && (value < 80), $sformatf("E: PE_CYCLES %0d after start", value));
      foreach (x_receiver.received[i])
        check(x_receiver.received[i] == FpOne, $sformatf("E: word %0d is %h", i, x_receiver.received[i]));
    end

    // F: start while running restarts the counters
    start_pe();
    repeat (40) @(posedge clk);
    cfg_send(1'b1, AddrCtrl, 32'd1);
    repeat (10) @(posedge clk);
    cfg_send(1'b1, AddrCtrl, 32'd2);
    wait_idle("F");
    cfg_read(AddrCycles, value);
    check((value > 10) && (value < 40), $sformatf("F: PE_CYCLES %0d after a restart", value));

    check(x_receiver.overflows == 0 && y_receiver.overflows == 0, "no overflow at the east neighbours");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("smoke bench failed");
    $finish;
  end

endmodule
