// Directed cases for the PE's clock gates: data SRAM reads across stalls, a LOOP in a JUMP delay slot,
// words squashed by a HALT and a restart with data SRAM writes in flight
module pe_gating_tb;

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
  logic        start_taken;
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
    .start  (start_taken),
    .valid  (xin_valid),
    .data   (xin_data),
    .credit (xin_credit),
    .gap    (x_gap)
  );

  link_sender y_sender (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_taken),
    .valid  (yin_valid),
    .data   (yin_data),
    .credit (yin_credit),
    .gap    (y_gap)
  );

  link_receiver x_receiver (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_taken),
    .valid  (xout_valid),
    .data   (xout_data),
    .credit (xout_credit),
    .hold   (x_hold)
  );

  link_receiver y_receiver (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_taken),
    .valid  (yout_valid),
    .data   (yout_data),
    .credit (yout_credit),
    .hold   (y_hold)
  );

  // Start as the PE takes it, one cycle after its input register. The bench reaches no internal net, so
  // it also runs on the flattened models of sign-off.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_taken <= 1'b0;
    else
      start_taken <= cfg_valid && cfg_write && (cfg_addr == AddrCtrl) && cfg_wdata[0];
  end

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

  // Push of one constant sum or product on X
  function automatic logic [63:0] push_constant(input logic [4:0] a, input logic [4:0] b, input bit product);
    instruction_t word;
    word = nop();
    word.push_x = 1'b1;
    if (product) begin
      word.mul_en = 1'b1;
      word.mul_a = a;
      word.mul_b = b;
      word.push_x_mul = 1'b1;
    end else begin
      word.add_en = 1'b1;
      word.add_a = a;
      word.add_b = b;
    end
    return word;
  endfunction

  initial begin
    instruction_t word;
    logic [31:0] stored [8];
    logic [31:0] stored_d1 [8];
    int          config_writes;
    real         pushed [11];
    logic [31:0] marker_d0 [8];
    logic [31:0] marker_d1 [8];
    logic [31:0] expected_y [$];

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

    // A: every instruction reads data SRAM 0 and pushes D0, which holds the read of two instructions
    // earlier. The middle instruction of the body pops X, which arrives slowly, and program SRAM writes
    // come in while the loop runs, so reads meet both kinds of stall between them.
    for (int i = 0; i < 8; i++) begin
      stored[i] = fp(real'(i + 1) * 0.5);
      cfg_send(1'b1, {3'b010, 9'(i)}, stored[i]);
      stored_d1[i] = fp(real'(i + 1) * -0.25);
      cfg_send(1'b1, {3'b011, 9'(i)}, stored_d1[i]);
    end
    cfg_send(1'b1, AddrWrap, 32'd8);

    // A read of a data SRAM address returns 0 and leaves the word in place
    cfg_read({3'b011, 9'd0}, value);
    check(value == 32'd0, "read of a data SRAM 1 address returns 0");

    program_words.delete();
    program_words.push_back(sequencer_word(1, 3, 12));
    for (int i = 0; i < 3; i++) begin
      word = nop();
      word.add_en = 1'b1;
      word.add_a = SrcD0;
      word.add_b = SrcZero;
      word.push_x = 1'b1;
      word.d0_op = 2'd1;
      word.d0_inc = 1'b1;
      word.mul_en = 1'b1;
      word.mul_a = SrcD1;
      word.mul_b = SrcOne;
      word.push_y = 1'b1;
      word.push_y_mul = 1'b1;
      word.d1_op = 2'd1;
      word.d1_inc = 1'b1;
      word.pop_x = (i == 1);
      program_words.push_back(word);
    end
    program_words.push_back(sequencer_word(4, 0, 0));
    program_words.push_back(64'd0);
    program_words.push_back(64'd0);
    load_program();
    x_gap = 5;
    start_pe();
    for (int i = 0; i < 12; i++)
      x_sender.send(x_words[i]);
    config_writes = 0;
    for (int i = 0; i < 12; i++) begin
      repeat (3 + i % 4) @(posedge clk);
      cfg_send(1'b1, {2'b00, 9'd400, 1'b0}, 32'(i));
      config_writes++;
    end
    wait_received(36, 36);
    wait_idle("A");
    check(x_receiver.received.size() == 36, $sformatf("A: %0d xout words, expected 36", x_receiver.received.size()));
    for (int j = 2; j < x_receiver.received.size(); j++)
      check(x_receiver.received[j] == stored[(j - 2) % 8],
            $sformatf("A: word %0d is %h, expected D0 of read %0d, %h", j, x_receiver.received[j], j - 2,
                      stored[(j - 2) % 8]));
    check(y_receiver.received.size() == 36, $sformatf("A: %0d yout words, expected 36", y_receiver.received.size()));
    for (int j = 2; j < y_receiver.received.size(); j++)
      check(y_receiver.received[j] == stored_d1[(j - 2) % 8],
            $sformatf("A: yout word %0d is %h, expected D1 of read %0d, %h", j, y_receiver.received[j], j - 2,
                      stored_d1[(j - 2) % 8]));
    // 36 instructions without a stall would take under 50 cycles
    cfg_read(AddrCycles, value);
    check(value > 32'd70, $sformatf("A: PE_CYCLES %0d, expected the pops and writes to stall", value));
    check_counters("A", 36, 36);
    x_gap = 0;

    // B: a LOOP0 in the first delay slot of a JUMP, with the body entered at the jump's target, and a
    // JUMP as the word after HALT, which must not issue
    program_words.delete();
    program_words.push_back(push_constant(SrcOne, SrcOne, 1'b0));
    program_words.push_back(sequencer_word(3, 8, 0));
    program_words.push_back(sequencer_word(1, 9, 2));
    program_words.push_back(push_constant(SrcOne, SrcHalf, 1'b0));
    program_words.push_back(push_constant(SrcHalf, SrcHalf, 1'b0));
    program_words.push_back(push_constant(SrcMinusOne, SrcHalf, 1'b0));
    program_words.push_back(push_constant(SrcMinusOne, SrcMinusOne, 1'b0));
    program_words.push_back(push_constant(SrcHalf, SrcZero, 1'b0));
    program_words.push_back(push_constant(SrcMinusOne, SrcZero, 1'b0));
    program_words.push_back(push_constant(SrcHalf, SrcHalf, 1'b1));
    program_words.push_back(sequencer_word(4, 0, 0));
    program_words.push_back(sequencer_word(3, 0, 0));
    program_words.push_back(push_constant(SrcOne, SrcOne, 1'b0));
    load_program();

    // The two instructions after the JUMP issue, then its target. The loop end is met at 9 on the
    // partial pass and on the full one, so a count of 2 gives both.
    pushed = '{2.0, 1.5, -1.0, 0.25, 1.5, 1.0, -0.5, -2.0, 0.5, -1.0, 0.25};
    expected.delete();
    foreach (pushed[i])
      expected.push_back(fp(pushed[i]));
    start_pe();
    wait_received(11, 0);
    wait_idle("B");
    check_words("B xout", x_receiver.received, expected);
    check_counters("B", 9, 2);

    // C: the same with a LOOP0 as the word after HALT. It stays in the instruction register until the
    // next start, and its end of 3 lies on the path of D's first program.
    program_words.delete();
    program_words.push_back(sequencer_word(1, 3, 2));
    cfg_send(1'b1, {2'b00, 9'd11, 1'b1}, program_words[0][63:32]);
    cfg_send(1'b1, {2'b00, 9'd11, 1'b0}, program_words[0][31:0]);
    start_pe();
    wait_received(11, 0);
    wait_idle("C");
    check_words("C xout", x_receiver.received, expected);
    check_counters("C", 9, 2);

    // D: the last instruction before HALT names r5 as its multiplier's destination without a multiply,
    // and the word after HALT is a multiply that must not issue. r5 keeps the 2.0 written before.
    program_words.delete();
    word = nop();
    word.add_en = 1'b1;
    word.add_a = SrcOne;
    word.add_b = SrcOne;
    word.add_dst = 5'd5;
    program_words.push_back(word);
    for (int i = 0; i < 5; i++)
      program_words.push_back(nop());
    word = nop();
    word.mul_dst = 5'd5;
    word.mul_a = SrcOne;
    word.mul_b = SrcHalf;
    program_words.push_back(word);
    program_words.push_back(sequencer_word(4, 0, 0));
    word = nop();
    word.mul_en = 1'b1;
    word.mul_a = SrcHalf;
    word.mul_b = SrcHalf;
    program_words.push_back(word);
    program_words.push_back(64'd0);
    load_program();
    start_pe();
    wait_idle("D");
    repeat (10) @(posedge clk);
    check(x_receiver.received.size() == 0, $sformatf("D: %0d xout words, expected none", x_receiver.received.size()));
    check_counters("D", 1, 0);

    program_words.delete();
    program_words.push_back(push_constant(5'd5, SrcZero, 1'b0));
    program_words.push_back(sequencer_word(4, 0, 0));
    program_words.push_back(64'd0);
    program_words.push_back(64'd0);
    load_program();
    start_pe();
    wait_received(1, 0);
    wait_idle("D read");
    expected.delete();
    expected.push_back(FpTwo);
    check_words("D r5", x_receiver.received, expected);

    // E: the first program writes both data SRAMs and then pops the empty X queue, which freezes the
    // pipeline with the writes to 2 to 5 in E1 to E4 and a NOP in W. A start restarts it there, so only
    // address 0 may change. The markers are values that none of its adds or multiplies gives.
    for (int i = 0; i < 8; i++) begin
      marker_d0[i] = fp(real'(i) + 100.0);
      cfg_send(1'b1, {3'b010, 9'(i)}, marker_d0[i]);
      marker_d1[i] = fp(-(real'(i) + 100.0));
      cfg_send(1'b1, {3'b011, 9'(i)}, marker_d1[i]);
    end

    program_words.delete();
    for (int i = 0; i < 6; i++) begin
      word = nop();
      if (i != 1) begin
        word.add_en = 1'b1;
        word.add_a = SrcOne;
        word.add_b = SrcOne;
        word.mul_en = 1'b1;
        word.mul_a = SrcMinusOne;
        word.mul_b = SrcHalf;
        word.d0_op = 2'd2;
        word.d1_op = 2'd3;
        word.d0_off = 6'(i);
        word.d1_off = 6'(i);
      end
      program_words.push_back(word);
    end
    word = nop();
    word.pop_x = 1'b1;
    program_words.push_back(word);
    load_program();
    start_pe();
    repeat (20) @(posedge clk);
    cfg_read(AddrCtrl, value);
    check(value[0], "E: running while stalled on the X pop");
    check_counters("E first run", 5, 5);

    // Read-back program, loaded while the first one is stalled. Its reads begin after six NOPs.
    program_words.delete();
    for (int i = 0; i < 6; i++)
      program_words.push_back(nop());
    for (int i = 0; i < 10; i++) begin
      word = nop();
      if (i < 8) begin
        word.d0_op = 2'd1;
        word.d1_op = 2'd1;
        word.d0_off = 6'(i);
        word.d1_off = 6'(i);
      end
      if (i >= 2) begin
        word.add_en = 1'b1;
        word.add_a = SrcD0;
        word.add_b = SrcZero;
        word.push_x = 1'b1;
        word.mul_en = 1'b1;
        word.mul_a = SrcD1;
        word.mul_b = SrcOne;
        word.push_y = 1'b1;
        word.push_y_mul = 1'b1;
      end
      program_words.push_back(word);
    end
    program_words.push_back(sequencer_word(4, 0, 0));
    program_words.push_back(64'd0);
    program_words.push_back(64'd0);
    load_program();

    // Restart
    start_pe();
    wait_received(8, 8);
    wait_idle("E");
    expected.delete();
    expected_y.delete();
    expected.push_back(FpTwo);
    expected_y.push_back(fp(-0.5));
    for (int i = 1; i < 8; i++) begin
      expected.push_back(marker_d0[i]);
      expected_y.push_back(marker_d1[i]);
    end
    check_words("E data SRAM 0", x_receiver.received, expected);
    check_words("E data SRAM 1", y_receiver.received, expected_y);
    check_counters("E", 8, 8);

    $display("%0d passed, %0d failed", passed, failed);
    // The simulator's exit status follows $error, so a miss fails make as well as the last line
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", failed);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
