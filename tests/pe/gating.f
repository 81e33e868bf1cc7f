-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
tb/models/kit_cells.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_1p_512x64.sv
rtl/lib/sram_1p_512x32.sv
rtl/pe/fp_add.sv
rtl/pe/fp_mul.sv
rtl/pe/pe_cfg.sv
rtl/pe/pe_sequencer.sv
rtl/pe/pe_issue.sv
rtl/pe/pe_queue.sv
rtl/pe/pe_link_out.sv
rtl/pe/pe_regfile.sv
rtl/pe/pe_crossbar.sv
rtl/pe/pe_dmem.sv
rtl/pe/lullaby_pe.sv
tests/pe/link_sender.sv
tests/pe/link_receiver.sv
tests/pe/pe_gating_tb.sv
