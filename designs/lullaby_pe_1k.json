{
  "top": "lullaby_pe_1k",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_1p_512x64.sv",
    "rtl/lib/sram_1p_1024x32.sv",
    "rtl/pe/fp_add.sv",
    "rtl/pe/fp_mul.sv",
    "rtl/pe/pe_queue.sv",
    "rtl/pe/pe_link_out.sv",
    "rtl/pe/pe_regfile.sv",
    "rtl/pe/pe_crossbar.sv",
    "rtl/pe/pe_dmem.sv",
    "rtl/pe/pe_sequencer.sv",
    "rtl/pe/pe_issue.sv",
    "rtl/pe/pe_cfg.sv",
    "rtl/pe/lullaby_pe_1k.sv"
  ],
  "inc": [
    "rtl/pe"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lullaby_tb",
    "files": [
      "rtl/lib/clock_mux.sv",
      "rtl/lib/clock_buf.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sram_2p_512x32.sv",
      "rtl/lib/sram_2p_1024x32.sv",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
      "rtl/top/chain_checks.sv",
      "rtl/top/axi_lite_slave.sv",
      "rtl/top/axi_bridge.sv",
      "rtl/top/top_regs.sv",
      "rtl/top/clock_gen.sv",
      "rtl/top/adc_capture.sv",
      "rtl/top/adc_convert.sv",
      "rtl/top/staging_1k.sv",
      "rtl/top/prog_broadcast.sv",
      "rtl/top/result_out.sv",
      "rtl/top/lullaby_top_1k.sv",
      "views/adc_4ch12/adc_4ch12_stim.sv",
      "views/adc_4ch12/adc_4ch12.sv",
      "build/long_lines/tb/lullaby_tb_pkg.sv",
      "build/long_lines/tb/lullaby_tb.sv"
    ],
    "inc": [
      "rtl/top"
    ],
    "data": [
      "tests/cases_1k"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_pe0",
    "plusargs": [
      "+test=workload",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=overrun",
      "+test=fp_special",
      "+test=config_write",
      "+test=restart",
      "+test=datapath",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_width"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lullaby/system.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pe_1k/config.mk",
    "sdc": [
      "constraints/lullaby_pe_1k.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
