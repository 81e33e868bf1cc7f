-DFUNCTIONAL
-DTOP_MODULE=lullaby_top_1k
-DLINE_WORDS=1024
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
tb/models/kit_cells.sv
views/adc_4ch12/adc_4ch12_stim.sv
views/adc_4ch12/adc_4ch12.sv
rtl/lib/clock_gate.sv
rtl/lib/clock_mux.sv
rtl/lib/clock_buf.sv
rtl/lib/reset_sync.sv
rtl/lib/sram_1p_512x64.sv
rtl/lib/sram_1p_1024x32.sv
rtl/lib/sram_2p_512x32.sv
rtl/lib/sram_2p_1024x32.sv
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
rtl/pe/lullaby_pe_1k.sv
rtl/top/chain_checks.sv
rtl/top/clock_gen.sv
rtl/top/axi_lite_slave.sv
rtl/top/axi_bridge.sv
rtl/top/top_regs.sv
rtl/top/prog_broadcast.sv
rtl/top/adc_capture.sv
rtl/top/adc_convert.sv
rtl/top/staging_1k.sv
rtl/top/result_out.sv
rtl/top/lullaby_top_1k.sv
tests/top_protocol/top_protocol_tb.sv
