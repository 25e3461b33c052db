{
  "top": "vgm_top",
  "files": [
    "build/eco/src/rtl/vgm_pkg.sv",
    "build/eco/src/rtl/vgm_sram_256x64.sv",
    "build/eco/src/rtl/vgm_sram_256x32.sv",
    "build/eco/src/rtl/vgm_clock_gate.sv",
    "build/eco/src/rtl/vgm_reset_sync.sv",
    "build/eco/src/rtl/vgm_part_cfg.sv",
    "build/eco/src/rtl/vgm_coef_store.sv",
    "build/eco/src/rtl/vgm_dot_product.sv",
    "build/eco/src/rtl/vgm_fir.sv",
    "build/eco/src/rtl/vgm_part.sv",
    "build/eco/src/rtl/vgm_axi_slave.sv",
    "build/eco/src/rtl/vgm_regs.sv",
    "build/eco/src/rtl/vgm_sequencer.sv",
    "build/eco/src/rtl/vgm_wave_reader.sv",
    "build/eco/src/rtl/vgm_broadcast.sv",
    "build/eco/src/rtl/vgm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "axi_aclk",
      "period_ns": 13.332,
      "target_ns": 13.332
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
      "build/eco/src/tb/vgm_tb_pkg.sv",
      "build/eco/src/tb/vgm_tb_axi_monitor.sv",
      "build/eco/src/tb/vgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=playback +axi_offset_ns=0 +falling +cases=build/eco/src/tests/cases",
      "+test=swap +axi_offset_ns=0.5 +falling +cases=build/eco/src/tests/cases",
      "+test=first_set +cases=build/eco/src/tests/cases",
      "+test=gain +cases=build/eco/src/tests/cases",
      "+test=fir_settle +cases=build/eco/src/tests/cases",
      "+test=axi_owners +seed=3 +cases=build/eco/src/tests/cases",
      "+test=reset_core +seed=4 +cases=build/eco/src/tests/cases",
      "+test=reset_axi +seed=5 +cases=build/eco/src/tests/cases",
      "+test=reset_both +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +cases=build/eco/src/tests/cases",
      "+test=trigger +seed=7 +cases=build/eco/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/vgm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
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
