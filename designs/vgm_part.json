{
  "top": "vgm_part",
  "files": [
    "rtl/vgm_pkg.sv",
    "rtl/vgm_sram_256x64.sv",
    "rtl/vgm_clock_gate.sv",
    "rtl/vgm_part_cfg.sv",
    "rtl/vgm_coef_store.sv",
    "rtl/vgm_dot_product.sv",
    "rtl/vgm_fir.sv",
    "rtl/vgm_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vgm_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/vgm_sram_256x32.sv",
      "rtl/vgm_reset_sync.sv",
      "rtl/vgm_axi_slave.sv",
      "rtl/vgm_regs.sv",
      "rtl/vgm_sequencer.sv",
      "rtl/vgm_wave_reader.sv",
      "rtl/vgm_broadcast.sv",
      "rtl/vgm_top.sv",
      "tb/vgm_tb_pkg.sv",
      "tb/vgm_tb_axi_monitor.sv",
      "tb/vgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=playback +axi_offset_ns=0 +falling +handover",
      "+test=swap +axi_offset_ns=0.5 +falling +handover",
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
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vgm_part/flow.sdc"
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
