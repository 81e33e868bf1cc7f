// Program counter, fetch valid bits, the two hardware loops, jumps, start and
// halt. Loop ends are resolved at fetch by comparing the PC in F1 with the
// loop end registers, so the first instruction of the body follows the last
// one with no bubble. LOOP, JUMP and HALT act when they leave I, which gives a
// jump its two delay slots and lets HALT squash the two fetches behind it.
module pe_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        start,
  input  logic        halt_request,
  input  logic        loop0_load,
  input  logic        loop1_load,
  input  logic        jump,
  input  logic        halt_instruction,
  input  logic [8:0]  seq_address,
  input  logic [15:0] seq_count,
  input  logic        busy_next,
  output logic [8:0]  pc,
  output logic        fetch,
  output logic        valid_f2,
  output logic        valid_i,
  output logic        running
);

  logic             pc_f2_clk;
  logic             pc_i_clk;
  logic             state_clk;
  logic             issuing;
  logic             halt_event;
  logic [8:0]       pc_f2;
  logic [8:0]       pc_i;
  logic [8:0]       pc_next;
  logic [1:0]       loop_load;
  logic [1:0]       loop_active;
  logic [1:0]       loop_forever;
  logic [1:0][8:0]  loop_start;
  logic [1:0][8:0]  loop_end;
  logic [1:0][15:0] loop_left;
  logic [1:0]       at_end;
  logic [1:0]       repeat_body;
  logic [1:0]       finish;

  assign halt_event = halt_request | (halt_instruction & ~stall);
  assign fetch = issuing & ~stall;

  // Issue state and fetch valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      valid_f2 <= 1'b0;
      valid_i <= 1'b0;
    end else if (start) begin
      issuing <= ~halt_request;
      valid_f2 <= 1'b0;
      valid_i <= 1'b0;
    end else if (halt_event) begin
      issuing <= 1'b0;
      valid_f2 <= 1'b0;
      valid_i <= 1'b0;
    end else if (!stall) begin
      valid_f2 <= issuing;
      valid_i <= valid_f2;
    end
  end

  // Running until the last issued instruction has left W
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else if (start)
      running <= ~halt_request;
    else
      running <= running & ((issuing & ~halt_event) | busy_next);
  end

  // Fetch addresses of F2 and I
  clock_gate u_pc_f2_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (pc_f2_clk)
  );

  clock_gate u_pc_i_gate (
    .clk         (clk),
    .enable      (valid_f2 & ~stall),
    .test_enable (scan_en),
    .gated_clk   (pc_i_clk)
  );

  always_ff @(posedge pc_f2_clk) begin
    pc_f2 <= pc;
  end

  always_ff @(posedge pc_i_clk) begin
    pc_i <= pc_f2;
  end

  // Loop end decision
  assign loop_load = {loop1_load, loop0_load};

  for (genvar k = 0; k < 2; k++) begin : g_loop_end
    assign at_end[k] = loop_active[k] & (pc == loop_end[k]);
  end

  // Where both loops end on one instruction the inner loop wins, and the outer
  // loop only counts once the inner one has finished.
  assign repeat_body[0] = at_end[0] & (loop_forever[0] | (loop_left[0] != 16'd1));
  assign repeat_body[1] = at_end[1] & ~repeat_body[0] & (loop_forever[1] | (loop_left[1] != 16'd1));
  assign finish[0] = at_end[0] & ~repeat_body[0];
  assign finish[1] = at_end[1] & ~repeat_body[0] & ~repeat_body[1];

  always_comb begin
    if (jump)
      pc_next = seq_address;
    else if (repeat_body[0])
      pc_next = loop_start[0];
    else if (repeat_body[1])
      pc_next = loop_start[1];
    else
      pc_next = pc + 9'd1;
  end

  // Program counter and loop registers
  // They change only on a start, a fetch or a LOOP in I, so one gate serves both.
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (start | fetch | loop0_load | loop1_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n)
      pc <= 9'd0;
    else if (start)
      pc <= 9'd0;
    else if (fetch)
      pc <= pc_next;
  end

  // A loop end met in the cycle in which a JUMP leaves I is passed over, and
  // its count is left as it was.
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_active <= 2'b00;
      loop_forever <= 2'b00;
      loop_start <= '0;
      loop_end <= '0;
      loop_left <= '0;
    end else if (start) begin
      loop_active <= 2'b00;
      loop_forever <= 2'b00;
      loop_left <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (loop_load[k] && !stall) begin
          loop_active[k] <= 1'b1;
          loop_forever[k] <= (seq_count == 16'd0);
          loop_start[k] <= pc_i + 9'd1;
          loop_end[k] <= seq_address;
          loop_left[k] <= seq_count;
        end else if (fetch && !jump) begin
          if (repeat_body[k] && !loop_forever[k])
            loop_left[k] <= loop_left[k] - 16'd1;
          if (finish[k])
            loop_active[k] <= 1'b0;
        end
      end
    end
  end

  // pc_i is read only by a LOOP in I
  pc_i_read_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    (loop0_load | loop1_load) |-> valid_i);

  // Gate enables
  pc_f2_clock_with_fetch: assert property (@(posedge pc_f2_clk) disable iff (!rst_n)
    scan_en || (issuing && !stall));

  pc_i_clock_with_valid: assert property (@(posedge pc_i_clk) disable iff (!rst_n)
    scan_en || (valid_f2 && !stall));

  state_clock_with_change: assert property (@(posedge state_clk) disable iff (!rst_n)
    scan_en || !rst_n || start || (issuing && !stall) || loop_load != 2'b00);

endmodule
