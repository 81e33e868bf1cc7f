// Share of core cycles in which each SRAM is enabled in the steady-state window of the workload run
module sram_probe #(
  parameter real FromNs = 212200.0,
  parameter real ToNs = 228520.0
);
  int cycles = 0;
  int prog [4];
  int dmem [4][2];
  int stage0_write = 0;
  int stage0_read = 0;
  int stage1_read = 0;
  int stage1_write = 0;

  for (genvar p = 0; p < 4; p++) begin : g_pe
    always @(posedge lullaby_tb.dut.clk) begin
      if ($realtime >= FromNs && $realtime < ToNs) begin
        case (p)
          0: begin prog[0] += lullaby_tb.dut.u_pe0.u_prog.enable; dmem[0][0] += lullaby_tb.dut.u_pe0.u_dmem0.enable; dmem[0][1] += lullaby_tb.dut.u_pe0.u_dmem1.enable; end
          1: begin prog[1] += lullaby_tb.dut.u_pe1.u_prog.enable; dmem[1][0] += lullaby_tb.dut.u_pe1.u_dmem0.enable; dmem[1][1] += lullaby_tb.dut.u_pe1.u_dmem1.enable; end
          2: begin prog[2] += lullaby_tb.dut.u_pe2.u_prog.enable; dmem[2][0] += lullaby_tb.dut.u_pe2.u_dmem0.enable; dmem[2][1] += lullaby_tb.dut.u_pe2.u_dmem1.enable; end
          3: begin prog[3] += lullaby_tb.dut.u_pe3.u_prog.enable; dmem[3][0] += lullaby_tb.dut.u_pe3.u_dmem0.enable; dmem[3][1] += lullaby_tb.dut.u_pe3.u_dmem1.enable; end
        endcase
      end
    end
  end

  always @(posedge lullaby_tb.dut.clk) begin
    if ($realtime >= FromNs && $realtime < ToNs) begin
      cycles++;
      stage0_write += lullaby_tb.dut.u_staging.store;
      stage0_read += lullaby_tb.dut.u_staging.send_word;
      stage1_read += lullaby_tb.dut.u_staging.send | lullaby_tb.dut.u_staging.host_read_now;
      stage1_write += lullaby_tb.dut.u_staging.host_write_now;
    end
  end

  final begin
    $display("SRAM window %0d cycles", cycles);
    for (int p = 0; p < 4; p++)
      $display("SRAM u_pe%0d prog %0.1f%% dmem0 %0.1f%% dmem1 %0.1f%%", p, 100.0 * prog[p] / cycles,
               100.0 * dmem[p][0] / cycles, 100.0 * dmem[p][1] / cycles);
    $display("SRAM u_stage0 write %0.1f%% read %0.1f%%; u_stage1 read %0.1f%% write %0.1f%%",
             100.0 * stage0_write / cycles, 100.0 * stage0_read / cycles, 100.0 * stage1_read / cycles,
             100.0 * stage1_write / cycles);
  end
endmodule

bind lullaby_tb sram_probe u_sram_probe();
