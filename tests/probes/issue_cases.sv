// Counts of data SRAM reads across stalls and of LOOPs in JUMP delay slots, bound into the PE's issue unit

module issue_case_probe (
  input logic            clk,
  input logic            rst_n,
  input logic            valid_i,
  input logic            stall,
  input logic            compute,
  input logic            jump,
  input logic            loop0_load,
  input logic            loop1_load,
  input logic            x_empty,
  input logic            y_empty,
  input logic            sram_write,
  input logic [63:0]     ir,
  input logic [1:0][1:0] dmem_op
);

  localparam logic [1:0] OpRead = 2'd1;

  int unsigned reads_back_to_back [2];
  int unsigned reads_across_pop_stall [2];
  int unsigned reads_across_config_stall [2];
  int unsigned loops_in_delay_slot;

  logic [1:0] last_read;
  logic       pop_stall_seen;
  logic       config_stall_seen;
  int         slots_after_jump;

  // An instruction leaves I on an edge with valid_i high and no stall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_read <= 2'b00;
      pop_stall_seen <= 1'b0;
      config_stall_seen <= 1'b0;
      slots_after_jump <= 0;
    end else if (valid_i && stall) begin
      if (compute && ((ir[27] && x_empty) || (ir[26] && y_empty)))
        pop_stall_seen <= 1'b1;
      if (sram_write)
        config_stall_seen <= 1'b1;
    end else if (valid_i) begin
      for (int k = 0; k < 2; k++) begin
        if (compute && dmem_op[k] == OpRead && last_read[k]) begin
          if (!pop_stall_seen && !config_stall_seen)
            reads_back_to_back[k] <= reads_back_to_back[k] + 1;
          if (pop_stall_seen)
            reads_across_pop_stall[k] <= reads_across_pop_stall[k] + 1;
          if (config_stall_seen)
            reads_across_config_stall[k] <= reads_across_config_stall[k] + 1;
        end
        last_read[k] <= compute && dmem_op[k] == OpRead;
      end
      pop_stall_seen <= 1'b0;
      config_stall_seen <= 1'b0;

      if (slots_after_jump > 0 && (loop0_load || loop1_load))
        loops_in_delay_slot <= loops_in_delay_slot + 1;
      slots_after_jump <= jump ? 2 : (slots_after_jump > 0 ? slots_after_jump - 1 : 0);
    end else begin
      last_read <= 2'b00;
      slots_after_jump <= 0;
    end
  end

  final begin
    for (int k = 0; k < 2; k++) begin
      $display("PROBE %m dmem%0d_back_to_back %0d", k, reads_back_to_back[k]);
      $display("PROBE %m dmem%0d_across_pop_stall %0d", k, reads_across_pop_stall[k]);
      $display("PROBE %m dmem%0d_across_config_stall %0d", k, reads_across_config_stall[k]);
    end
    $display("PROBE %m loop_in_jump_delay_slot %0d", loops_in_delay_slot);
  end

endmodule

bind pe_issue issue_case_probe u_case_probe (.*);
