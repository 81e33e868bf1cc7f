// Test-mode resets of one PE, checked at its own pins
`timescale 1ns / 1ps

module pe_test_mode_tb;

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

  typedef struct packed {
    logic        valid;
    logic        known;
    logic [31:0] data;
  } read_t;

  localparam logic [4:0] SrcX = 5'd24;
  localparam logic [4:0] SrcY = 5'd25;
  localparam logic [4:0] NoDst = 5'd31;

  localparam logic [11:0] AddrCtrl = 12'h800;
  localparam logic [11:0] AddrWrap = 12'h804;

  localparam int WatchdogCycles = 20000;

  real         period_ns = 8.5;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = 12'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        sts_rvalid;
  logic [31:0] sts_rdata;
  logic        sts_running;
  logic        start_taken;

  int          passed = 0;
  int          failed = 0;
  int          cycle = 0;
  int          pulses = 0;
  int          answers = 0;
  bit          checking = 1'b0;
  bit          started = 1'b0;
  read_t       offered = '0;
  read_t       registered = '0;
  read_t       answering = '0;
  logic [31:0] x_sent [$];
  logic [31:0] y_sent [$];

  // Test mode with shift off: the top passes rst_n straight to the PE
  lullaby_pe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b1),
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

  // Start as the PE takes it, one cycle after its input register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_taken <= 1'b0;
    else
      start_taken <= cfg_valid && cfg_write && (cfg_addr == AddrCtrl) && cfg_wdata[0];
  end

  // Neighbours, on the PE's reset
  link_sender x_sender (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_taken),
    .valid  (xin_valid),
    .data   (xin_data),
    .credit (xin_credit),
    .gap    (0)
  );

  link_sender y_sender (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_taken),
    .valid  (yin_valid),
    .data   (yin_data),
    .credit (yin_credit),
    .gap    (0)
  );

  link_receiver x_receiver (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_taken),
    .valid  (xout_valid),
    .data   (xout_data),
    .credit (xout_credit),
    .hold   (1'b0)
  );

  link_receiver y_receiver (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_taken),
    .valid  (yout_valid),
    .data   (yout_data),
    .credit (yout_credit),
    .hold   (1'b0)
  );

  // Clock and watchdog
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(WatchdogCycles * period_ns);
    $display("FAIL: watchdog after %0d cycles", WatchdogCycles);
    $display("BENCH FAIL");
    $error("pe_test_mode_tb: watchdog");
    $finish;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d (%0.2f ns): %s", cycle, $realtime, what);
    end
  endtask

  // In test mode rst_n reaches every PE register straight from the pin, so a
  // pulse between two edges clears the PE at once. Reads in flight are then
  // dropped, and no link output moves until the next start.
  always @(negedge rst_n) begin
    registered = '0;
    answering = '0;
    started = 1'b0;
  end

  // The models empty their queues only on a start, but the same reset
  // empties those of the next PE and of the top
  always @(negedge rst_n) begin
    x_sender.words.delete();
    y_sender.words.delete();
    x_receiver.queue.delete();
    y_receiver.queue.delete();
  end

  // Pin monitor
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      check(sts_rvalid === answering.valid,
            $sformatf("sts_rvalid %b, expected %b", sts_rvalid, answering.valid));
      if (sts_rvalid && answering.valid && answering.known)
        check(sts_rdata === answering.data,
              $sformatf("sts_rdata %h, expected %h", sts_rdata, answering.data));
      if (!started) begin
        check(!sts_running, "sts_running high before a start");
        check(!xout_valid && !yout_valid, "a link valid high before a start");
        check(!xin_credit && !yin_credit, "a credit returned before a start");
      end
    end
    if (sts_rvalid)
      answers++;
    answering = registered;
    registered = (rst_n && cfg_valid && !cfg_write) ? offered : '0;
    if (rst_n && start_taken)
      started = 1'b1;
  end

  // FP32 of small exact numbers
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

  // Configuration port
  task automatic cfg_write_word(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic offer_read(input logic [11:0] address, input bit known, input logic [31:0] data);
    offered = '{valid: 1'b1, known: known, data: data};
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    offer_read(address, 1'b0, 32'd0);
    @(negedge clk);
    cfg_valid = 1'b0;
    @(negedge clk);
    data = sts_rdata;
  endtask

  // Pulse and reset values
  task automatic pulse_reset(input real low_ns);
    rst_n = 1'b0;
    pulses++;
    #(low_ns);
    check(!sts_rvalid && !sts_running, "sts_rvalid or sts_running high in reset");
    check(!xout_valid && !yout_valid && !xin_credit && !yin_credit, "a link valid or credit high in reset");
    rst_n = 1'b1;
  endtask

  // Reads in the first cycles after the pulse
  task automatic read_after_reset();
    offer_read(AddrWrap, 1'b1, 32'd0);
    @(posedge clk);
    @(negedge clk);
    cfg_valid = 1'b0;
    @(negedge clk);
    check(sts_rvalid && (sts_rdata == 32'd0), "PE_WRAP after the reset");
    @(negedge clk);
    offer_read(AddrCtrl, 1'b1, 32'd0);
    @(negedge clk);
    cfg_valid = 1'b0;
    @(negedge clk);
    check(sts_rvalid && (sts_rdata == 32'd0), "PE_STATUS after the reset");
    @(negedge clk);
  endtask

  // Pulse around a read of PE_WRAP, from `fall` to `rise` periods after the
  // edge that registers it (edge r)
  task automatic read_around_reset(input string name, input real fall, input real rise,
                                   input bit answered, input bit cleared_first);
    logic [31:0] value;
    int          answers_before;

    value = 32'h100 + 32'(pulses);
    cfg_write_word(AddrWrap, value);
    @(negedge clk);
    answers_before = answers;
    offer_read(AddrWrap, 1'b1, cleared_first ? 32'd0 : value);
    if (fall < 0.0) begin
      #((0.5 + fall) * period_ns);
      pulse_reset((rise - fall) * period_ns);
    end
    @(posedge clk);
    #(0.1 * period_ns);
    cfg_valid = 1'b0;
    if (fall >= 0.0) begin
      #((fall - 0.1) * period_ns);
      pulse_reset((rise - fall) * period_ns);
    end

    // At most one request every two cycles
    if (rise < 1.0) begin
      @(posedge clk);
      @(negedge clk);
    end
    read_after_reset();
    check(answers - answers_before == (answered ? 3 : 2),
          $sformatf("%s: %0d answers, expected %0d", name, answers - answers_before, answered ? 3 : 2));
  endtask

  // Pulse around an X and a Y word, from `fall` to `rise` periods after the
  // edge that puts them on the links (edge s)
  task automatic word_around_reset(input string name, input real fall, input real rise);
    @(negedge clk);
    x_sender.send(fp(100.0 + real'(pulses)));
    y_sender.send(fp(200.0 + real'(pulses)));
    @(posedge clk);
    #(0.25 * period_ns);
    check(xin_valid && yin_valid, {name, ": words on the links"});
    #((fall - 0.25) * period_ns);
    pulse_reset((rise - fall) * period_ns);
    read_after_reset();
    stream(name, 4);
  endtask

  // Start, stream and halt. The last five results wait in the stalled
  // pipeline until the halt lets them finish.
  task automatic stream(input string phase, input int count);
    int waited;

    start_pe();
    for (int i = 0; i < count; i++)
      send_pair(fp(real'(i + 1 + pulses)), fp(0.25 * real'(i + 3)));
    waited = 0;
    while (!(x_sender.idle() && y_sender.idle()) && (waited < 200)) begin
      @(posedge clk);
      waited++;
    end
    check(x_sender.idle() && y_sender.idle(), {phase, ": every word popped"});
    halt_pe(phase);
    wait_received(count);
    check_results(phase, count);
  endtask

  task automatic start_pe();
    x_receiver.received.delete();
    y_receiver.received.delete();
    x_sent.delete();
    y_sent.delete();
    cfg_write_word(AddrCtrl, 32'd1);
    repeat (2) @(posedge clk);
  endtask

  task automatic send_pair(input logic [31:0] x, input logic [31:0] y);
    x_sender.send(x);
    y_sender.send(y);
    x_sent.push_back(x);
    y_sent.push_back(y);
  endtask

  task automatic wait_received(input int count);
    int waited;
    waited = 0;
    while (((x_receiver.received.size() < count) || (y_receiver.received.size() < count)) && (waited < 300)) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
  endtask

  // Results of the words sent since the start
  task automatic check_results(input string phase, input int count);
    check(x_receiver.received.size() == count,
          $sformatf("%s: %0d words on xout, expected %0d", phase, x_receiver.received.size(), count));
    check(y_receiver.received.size() == count,
          $sformatf("%s: %0d words on yout, expected %0d", phase, y_receiver.received.size(), count));
    for (int i = 0; (i < count) && (i < x_receiver.received.size()); i++)
      check(x_receiver.received[i] == fp(real_of(x_sent[i]) + real_of(y_sent[i])),
            $sformatf("%s: xout word %0d is %h", phase, i, x_receiver.received[i]));
    for (int i = 0; (i < count) && (i < y_receiver.received.size()); i++)
      check(y_receiver.received[i] == fp(real_of(x_sent[i]) * real_of(y_sent[i])),
            $sformatf("%s: yout word %0d is %h", phase, i, y_receiver.received[i]));
    check((x_receiver.overflows == 0) && (y_receiver.overflows == 0), {phase, ": east queue overflow"});
  endtask

  task automatic halt_pe(input string phase);
    logic [31:0] status;
    int          waited;
    cfg_write_word(AddrCtrl, 32'd2);
    status = 32'd1;
    waited = 0;
    while (status[0] && (waited < 20)) begin
      cfg_read(AddrCtrl, status);
      waited++;
    end
    check(!status[0], {phase, ": running falls after the halt"});
  endtask

  // Pulse in full traffic, after the second result has arrived
  task automatic traffic_around_reset(input string name, input real fall, input real rise);
    start_pe();
    for (int i = 0; i < 12; i++)
      send_pair(fp(real'(i + 1)), fp(0.5 * real'(i + 1)));
    while (x_receiver.received.size() < 2)
      @(posedge clk);
    #(fall * period_ns);
    check(sts_running && xout_valid && yout_valid && xin_credit && yin_credit,
          {name, ": words and credits moving as rst_n falls"});
    pulse_reset((rise - fall) * period_ns);
    check_prefix(name);
    check(x_receiver.received.size() < 12, {name, ": the reset came before the last result"});
    read_after_reset();
    stream(name, 6);
  endtask

  // Pulse while the PE runs, stalled on empty queues with five results in its
  // pipeline, around a new pair of words on the links (edge s)
  task automatic stall_around_reset(input string name, input real fall, input real rise);
    start_pe();
    for (int i = 0; i < 6; i++)
      send_pair(fp(real'(i + 1)), fp(0.5 * real'(i + 1)));
    while (!(x_sender.idle() && y_sender.idle()))
      @(posedge clk);
    repeat (10) @(posedge clk);
    @(negedge clk);
    send_pair(fp(7.0), fp(3.5));
    @(posedge clk);
    #(fall * period_ns);
    check(sts_running && xin_valid && yin_valid, {name, ": running with words on the links as rst_n falls"});
    pulse_reset((rise - fall) * period_ns);
    check_prefix(name);
    read_after_reset();
    stream(name, 6);
  endtask

  // Results received before the pulse
  task automatic check_prefix(input string name);
    for (int i = 0; (i < x_receiver.received.size()) && (i < x_sent.size()); i++)
      check(x_receiver.received[i] == fp(real_of(x_sent[i]) + real_of(y_sent[i])),
            $sformatf("%s: xout word %0d before the reset is %h", name, i, x_receiver.received[i]));
    for (int i = 0; (i < y_receiver.received.size()) && (i < y_sent.size()); i++)
      check(y_receiver.received[i] == fp(real_of(x_sent[i]) * real_of(y_sent[i])),
            $sformatf("%s: yout word %0d before the reset is %h", name, i, y_receiver.received[i]));
  endtask

  // Endless loop of x + y on X and x * y on Y. It is loaded once, since a
  // reset keeps the program SRAM.
  task automatic load_program();
    logic [63:0] words [$];
    instruction_t word;

    words.push_back({3'd1, 36'd0, 9'd3, 16'd0});
    word = '0;
    word.add_en = 1'b1;
    word.add_dst = NoDst;
    word.add_a = SrcX;
    word.add_b = SrcY;
    word.mul_en = 1'b1;
    word.mul_dst = NoDst;
    word.mul_a = SrcX;
    word.mul_b = SrcY;
    word.pop_x = 1'b1;
    word.pop_y = 1'b1;
    word.push_x = 1'b1;
    word.push_y = 1'b1;
    word.push_y_mul = 1'b1;
    for (int i = 0; i < 3; i++)
      words.push_back(word);
    for (int i = 0; i < words.size(); i++) begin
      cfg_write_word({2'b00, 9'(i), 1'b1}, words[i][63:32]);
      cfg_write_word({2'b00, 9'(i), 1'b0}, words[i][31:0]);
    end
  endtask

  initial begin
    logic [31:0] value;

    // Power-up
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) @(posedge clk);
    cfg_read(AddrWrap, value);
    check(value == 32'd0, "PE_WRAP at power-up");

    load_program();
    stream("before any pulse", 8);

    // Status reads
    read_around_reset("read offered in the pulse", -0.4, -0.15, 1'b1, 1'b1);
    read_around_reset("read in the input register", 0.2, 0.7, 1'b0, 1'b0);
    read_around_reset("answer on the pin, early", 1.1, 1.4, 1'b0, 1'b0);
    read_around_reset("answer on the pin, late", 1.6, 1.9, 1'b0, 1'b0);
    read_around_reset("pulse over the answer edge", 0.6, 1.3, 1'b0, 1'b0);
    read_around_reset("pulse over the sampling edge", 1.7, 2.2, 1'b0, 1'b0);
    read_around_reset("pulse over two edges", 0.8, 2.6, 1'b0, 1'b0);
    read_around_reset("pulse after the answer", 2.2, 2.5, 1'b1, 1'b0);

    // Link words. No pulse between edges comes in the cycle after a pop or a
    // queue write, because Verilator tests disable iff only at clock edges and
    // would fire credit_next_cycle or poppable_next_cycle in pe_queue, which
    // the standard disables there.
    word_around_reset("word on the link", 0.3, 0.7);
    word_around_reset("word in the input register, early", 1.2, 1.5);
    word_around_reset("word in the input register, late", 1.6, 1.9);
    word_around_reset("pulse over the input edge", 0.6, 1.4);
    word_around_reset("pulse over the queue write", 1.6, 2.4);
    word_around_reset("word in the queue", 3.3, 3.6);

    // Running PE
    stall_around_reset("running, stalled, between edges", 0.3, 0.6);
    traffic_around_reset("traffic, over an edge", 0.7, 1.4);
    traffic_around_reset("traffic, over two edges", 0.4, 2.3);

    $display("%0d pulses, %0d answers, %0d cycles", pulses, answers, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $display("BENCH FAIL");
      $error("pe_test_mode_tb: %0d checks failed", failed);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
