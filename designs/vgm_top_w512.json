{
  "top": "vgm_top_w512",
  "files": [
    "rtl/vgm_pkg.sv",
    "rtl/vgm_sram_256x64.sv",
    "rtl/vgm_sram_512x64.sv",
    "rtl/vgm_sram_256x48.sv",
    "rtl/vgm_clock_gate.sv",
    "rtl/vgm_reset_sync.sv",
    "rtl/vgm_part_cfg.sv",
    "rtl/vgm_coef_store.sv",
    "rtl/vgm_dot_product.sv",
    "rtl/vgm_fir.sv",
    "rtl/vgm_part.sv",
    "rtl/vgm_axi_slave.sv",
    "rtl/vgm_regs.sv",
    "rtl/vgm_sequencer.sv",
    "rtl/vgm_wave_reader.sv",
    "rtl/vgm_broadcast.sv",
    "rtl/vgm_top.sv",
    "rtl/vgm_top_w512.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "axi_aclk",
      "period_ns": 15.036,
      "target_ns": 15.036
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vgm_tb",
    "files": [
      "tb/vgm_tb_pkg.sv",
      "tb/vgm_tb_axi_monitor.sv",
      "tb/vgm_tb.sv"
    ],
    "inc": [],
    "defines": [
      "VGM_W512"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=playback +axi_offset_ns=0 +falling +handover +ninth",
      "+test=swap +axi_offset_ns=0.5 +falling +handover +ninth",
      "+test=first_set",
      "+test=gain",
      "+test=fir_settle",
      "+test=axi_owners +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_axi +seed=5",
      "+test=reset_both +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=trigger +seed=7",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vgm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "vgm_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vgm_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "ir_drop_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
