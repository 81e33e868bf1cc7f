// Instruction register, decode in I, the stall, and the control fields that
// travel with each instruction from E1 to W. The stall is an OR of a few
// products of flops only (queue empty, credit zero, the pop and push bits of
// the instructions in I and W, and a configuration SRAM write), so its buffer
// tree to the clock gate enables has most of the cycle. The stage registers
// load only when an issued instruction enters them, so an idle or draining
// pipeline holds with its clocks stopped.
module pe_issue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start,
  input  logic            valid_f2,
  input  logic            valid_i,
  input  logic [63:0]     prog_read_data,
  input  logic            x_empty,
  input  logic            y_empty,
  input  logic            x_no_credit,
  input  logic            y_no_credit,
  input  logic            sram_write,
  output logic            stall,
  output logic            compute,
  output logic            pop_x,
  output logic            pop_y,
  output logic [3:0][4:0] operand_code,
  output logic            add_subtract,
  output logic [1:0][1:0] dmem_op,
  output logic [1:0]      dmem_step,
  output logic [1:0][5:0] dmem_offset,
  output logic            loop0_load,
  output logic            loop1_load,
  output logic            jump,
  output logic            halt_instruction,
  output logic [8:0]      seq_address,
  output logic [15:0]     seq_count,
  output logic            add_write,
  output logic [4:0]      add_dst,
  output logic            mul_write,
  output logic [4:0]      mul_dst,
  output logic            push_x,
  output logic            push_x_mul,
  output logic            push_y,
  output logic            push_y_mul,
  output logic            busy_next,
  output logic [3:0]      advance,
  output logic            add_issued,
  output logic            mul_issued
);

  localparam int Stages = 5;

  logic                   ir_clk;
  logic                   control_clk;
  logic [Stages-1:0]      stage_clk;
  logic [Stages-1:0]      stage_load;
  logic                   pipeline_busy;
  logic [63:0]            ir;
  logic [2:0]             kind;
  logic                   issue;
  logic [Stages-1:0]      valid_stage;
  logic [Stages-1:0]      add_stage;
  logic [Stages-1:0]      mul_stage;
  logic [Stages-1:0]      push_x_stage;
  logic [Stages-1:0]      push_y_stage;
  logic [Stages-1:0][4:0] add_dst_stage;
  logic [Stages-1:0][4:0] mul_dst_stage;
  logic [Stages-1:0]      push_x_mul_stage;
  logic [Stages-1:0]      push_y_mul_stage;

  // Instruction register
  clock_gate u_ir_gate (
    .clk         (clk),
    .enable      (valid_f2 & ~stall),
    .test_enable (scan_en),
    .gated_clk   (ir_clk)
  );

  always_ff @(posedge ir_clk) begin
    ir <= prog_read_data;
  end

  // Decode in I
  assign kind = ir[63:61];
  assign compute = valid_i & (kind == 3'd0);
  assign loop0_load = valid_i & (kind == 3'd1);
  assign loop1_load = valid_i & (kind == 3'd2);
  assign jump = valid_i & (kind == 3'd3);
  assign halt_instruction = valid_i & (kind == 3'd4);
  assign seq_address = ir[24:16];
  assign seq_count = ir[15:0];
  assign operand_code[0] = ir[53:49];
  assign operand_code[1] = ir[48:44];
  assign operand_code[2] = ir[37:33];
  assign operand_code[3] = ir[32:28];
  assign dmem_op[0] = ir[21:20];
  assign dmem_op[1] = ir[19:18];
  assign dmem_step[0] = ir[17];
  assign dmem_step[1] = ir[16];
  assign dmem_offset[0] = ir[15:10];
  assign dmem_offset[1] = ir[9:4];

  // Stall
  assign stall = (compute & ir[27] & x_empty)
               | (compute & ir[26] & y_empty)
               | (push_x_stage[Stages-1] & x_no_credit)
               | (push_y_stage[Stages-1] & y_no_credit)
               | sram_write;

  assign issue = compute & ~stall;
  assign pop_x = issue & ir[27];
  assign pop_y = issue & ir[26];

  // Control bits from E1 to W
  // With no issue and every bit clear, a shift would leave them clear, so
  // their clock stops.
  assign pipeline_busy = |{valid_stage, add_stage, mul_stage, push_x_stage, push_y_stage};

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start | (~stall & (issue | pipeline_busy)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      add_stage <= '0;
      mul_stage <= '0;
      push_x_stage <= '0;
      push_y_stage <= '0;
    end else if (start) begin
      valid_stage <= '0;
      add_stage <= '0;
      mul_stage <= '0;
      push_x_stage <= '0;
      push_y_stage <= '0;
    end else if (!stall) begin
      valid_stage <= {valid_stage[Stages-2:0], issue};
      add_stage <= {add_stage[Stages-2:0], issue & ir[60]};
      mul_stage <= {mul_stage[Stages-2:0], issue & ir[43]};
      push_x_stage <= {push_x_stage[Stages-2:0], issue & ir[25]};
      push_y_stage <= {push_y_stage[Stages-2:0], issue & ir[23]};
    end
  end

  // Destination and result selects from E1 to W, one clock a stage
  assign stage_load = {valid_stage[Stages-2:0] & {(Stages-1){~stall}}, issue};

  for (genvar k = 0; k < Stages; k++) begin : g_stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    add_subtract <= ir[59];
    add_dst_stage[0] <= ir[58:54];
    mul_dst_stage[0] <= ir[42:38];
    push_x_mul_stage[0] <= ir[24];
    push_y_mul_stage[0] <= ir[22];
  end

  for (genvar k = 1; k < Stages; k++) begin : g_shift
    always_ff @(posedge stage_clk[k]) begin
      add_dst_stage[k] <= add_dst_stage[k-1];
      mul_dst_stage[k] <= mul_dst_stage[k-1];
      push_x_mul_stage[k] <= push_x_mul_stage[k-1];
      push_y_mul_stage[k] <= push_y_mul_stage[k-1];
    end
  end

  // Adder and multiplier stages
  assign advance = valid_stage[Stages-2:0] & {(Stages-1){~stall}};

  // Write back in W
  assign add_write = add_stage[Stages-1];
  assign add_dst = add_dst_stage[Stages-1];
  assign mul_write = mul_stage[Stages-1];
  assign mul_dst = mul_dst_stage[Stages-1];
  assign push_x = push_x_stage[Stages-1] & ~stall;
  assign push_x_mul = push_x_mul_stage[Stages-1];
  assign push_y = push_y_stage[Stages-1] & ~stall;
  assign push_y_mul = push_y_mul_stage[Stages-1];

  // Pipeline occupancy after this edge
  assign busy_next = stall ? (|valid_stage) : (issue | (|valid_stage[Stages-2:0]));

  // Issue pulses for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_issued <= 1'b0;
      mul_issued <= 1'b0;
    end else if (start) begin
      add_issued <= 1'b0;
      mul_issued <= 1'b0;
    end else begin
      add_issued <= issue & ir[60];
      mul_issued <= issue & ir[43];
    end
  end

  // Gated stage registers are read only with an issued instruction
  // The instruction register is decoded only in I, and the adder, multiplier,
  // destination and select stages are written back only for an issued
  // instruction in W.
  ir_read_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    (issue | loop0_load | loop1_load | jump | halt_instruction) |-> valid_i);

  for (genvar k = 0; k < Stages; k++) begin : g_stage_checks
    stage_bits_with_valid: assert property (@(posedge clk) disable iff (!rst_n)
      (add_stage[k] | mul_stage[k] | push_x_stage[k] | push_y_stage[k]) |-> valid_stage[k]);
  end

  // Gate enables
  ir_clock_with_fetch: assert property (@(posedge ir_clk) disable iff (!rst_n)
    scan_en || (valid_f2 && !stall));

  control_clock_with_work: assert property (@(posedge control_clk) disable iff (!rst_n)
    scan_en || !rst_n || start || (!stall && (compute || valid_stage != '0 || add_stage != '0 || mul_stage != '0
                                     || push_x_stage != '0 || push_y_stage != '0)));

  first_stage_clock_with_issue: assert property (@(posedge stage_clk[0]) disable iff (!rst_n)
    scan_en || (compute && !stall));

  for (genvar k = 1; k < Stages; k++) begin : g_stage_gate_checks
    stage_clock_with_valid: assert property (@(posedge stage_clk[k]) disable iff (!rst_n)
      scan_en || (valid_stage[k-1] && !stall));
  end

  // The adder and multiplier stage gates sit in their own modules, so their enables are checked here.
  for (genvar k = 0; k < Stages - 1; k++) begin : g_advance_checks
    advance_with_valid: assert property (@(posedge clk) disable iff (!rst_n)
      advance[k] |-> (valid_stage[k] && !stall));
  end

endmodule
