// Share of core cycles in which each planned release 1.2 gate enable of a PE is high, over the whole run and
// in the steady-state window. Enables are sampled at the falling edge, where they have settled for the next
// rising edge.
module pe_load_probe #(
  parameter real FromNs = 212200.0,
  parameter real ToNs = 228520.0
) (
  input logic       clk,
  input logic       start,
  input logic       stall,
  input logic       issue,
  input logic [4:0] valid_stage,
  input logic       valid_f2,
  input logic       fetch,
  input logic       loop0_load,
  input logic       loop1_load,
  input logic [1:0] at_end,
  input logic [1:0][1:0] dmem_op,
  input logic [1:0][4:0] write_stage,
  input logic [1:0] sram_enable,
  input logic [1:0] sram_write,
  input logic       x_in_valid,
  input logic       y_in_valid,
  input logic       cfg_valid,
  input logic       holding_write,
  input logic       wrap_write,
  input logic       running,
  input logic       add_issued,
  input logic       mul_issued,
  input logic [31:0] cycles,
  input logic [31:0] adds,
  input logic [31:0] muls,
  input logic       read_request
);
  localparam int Groups = 35;
  string  names [Groups] = '{
    "u_add.s1", "u_add.s2", "u_add.s3", "u_add.s4",
    "u_crossbar.operands",
    "u_issue.ir",
    "u_issue.stage0", "u_issue.stage1", "u_issue.stage2", "u_issue.stage3", "u_issue.stage4",
    "u_issue.valid_bits",
    "u_sequencer.pc_f2", "u_sequencer.pc_i", "u_sequencer.pc", "u_sequencer.loop",
    "u_dmem.pointer", "u_dmem.write_stage", "u_dmem.address0", "u_dmem.address1",
    "u_dmem.held0", "u_dmem.held1",
    "u_xq.arrived_data", "u_yq.arrived_data",
    "u_cfg.request", "u_cfg.holding", "u_cfg.wrap",
    "u_cfg.cycles_low", "u_cfg.cycles_high", "u_cfg.adds_low", "u_cfg.adds_high",
    "u_cfg.muls_low", "u_cfg.muls_high", "u_cfg.sts_rdata", "release_1_1.not_stall"};
  longint whole [Groups];
  longint window [Groups];
  longint whole_cycles = 0;
  longint window_cycles = 0;
  logic [1:0] read_done = '0;
  logic [Groups-1:0] enable;
  bit in_window;

  always @(negedge clk) begin
    enable[0] = ~stall & valid_stage[0];
    enable[1] = ~stall & valid_stage[1];
    enable[2] = ~stall & valid_stage[2];
    enable[3] = ~stall & valid_stage[3];
    enable[4] = issue;
    enable[5] = ~stall & valid_f2;
    enable[6] = issue;
    enable[7] = ~stall & valid_stage[0];
    enable[8] = ~stall & valid_stage[1];
    enable[9] = ~stall & valid_stage[2];
    enable[10] = ~stall & valid_stage[3];
    enable[11] = start | (~stall & (issue | (|valid_stage)));
    enable[12] = fetch;
    enable[13] = ~stall & valid_f2;
    enable[14] = start | fetch;
    enable[15] = start | loop0_load | loop1_load | (fetch & (|at_end));
    enable[16] = start | issue;
    enable[17] = start | (~stall & (issue | (|write_stage[0]) | (|write_stage[1])));
    enable[18] = ~stall & ((issue & dmem_op[0][1]) | (|write_stage[0][3:0]));
    enable[19] = ~stall & ((issue & dmem_op[1][1]) | (|write_stage[1][3:0]));
    enable[20] = ~stall & read_done[0];
    enable[21] = ~stall & read_done[1];
    enable[22] = x_in_valid;
    enable[23] = y_in_valid;
    enable[24] = cfg_valid;
    enable[25] = holding_write;
    enable[26] = wrap_write;
    enable[27] = start | running;
    enable[28] = start | (running & (&cycles[7:0]));
    enable[29] = start | add_issued;
    enable[30] = start | (add_issued & (&adds[7:0]));
    enable[31] = start | mul_issued;
    enable[32] = start | (mul_issued & (&muls[7:0]));
    enable[33] = read_request;
    enable[34] = ~stall;

    // read_done stands for the new flop: set by a read of the SRAM, cleared when held loads
    for (int k = 0; k < 2; k++)
      read_done[k] = (sram_enable[k] & ~sram_write[k]) | (read_done[k] & stall);

    in_window = $realtime >= FromNs && $realtime < ToNs;
    whole_cycles++;
    window_cycles += in_window;
    for (int g = 0; g < Groups; g++) begin
      whole[g] += enable[g];
      if (in_window)
        window[g] += enable[g];
    end
  end

  final begin
    $display("LOAD %m cycles whole %0d window %0d", whole_cycles, window_cycles);
    for (int g = 0; g < Groups; g++)
      $display("LOAD %m %s %0d %0d", names[g], whole[g], window[g]);
  end
endmodule

bind lullaby_pe pe_load_probe u_load_probe (
  .clk           (clk),
  .start         (u_cfg.start),
  .stall         (u_issue.stall),
  .issue         (u_issue.issue),
  .valid_stage   (u_issue.valid_stage),
  .valid_f2      (u_sequencer.valid_f2),
  .fetch         (u_sequencer.fetch),
  .loop0_load    (u_issue.loop0_load),
  .loop1_load    (u_issue.loop1_load),
  .at_end        (u_sequencer.at_end),
  .dmem_op       (u_issue.dmem_op),
  .write_stage   (u_dmem.write_stage),
  .sram_enable   (u_dmem.sram_enable),
  .sram_write    (u_dmem.sram_write),
  .x_in_valid    (u_xq.in_valid),
  .y_in_valid    (u_yq.in_valid),
  .cfg_valid     (u_cfg.cfg_valid),
  .holding_write (u_cfg.holding_write),
  .wrap_write    (u_cfg.wrap_write),
  .running       (u_cfg.running),
  .add_issued    (u_cfg.add_issued),
  .mul_issued    (u_cfg.mul_issued),
  .cycles        (u_cfg.cycles),
  .adds          (u_cfg.adds),
  .muls          (u_cfg.muls),
  .read_request  (u_cfg.read_request)
);
