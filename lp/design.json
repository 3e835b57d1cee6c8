{
  "top": "coua_eqa",
  "files": [
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/clock_mux.sv",
    "build/lp/src/rtl/clock_divider.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/bit_sync.sv",
    "build/lp/src/rtl/snapshot_ram.sv",
    "build/lp/src/rtl/snapshot_mem.sv",
    "build/lp/src/rtl/capture.sv",
    "build/lp/src/rtl/coef_port.sv",
    "build/lp/src/rtl/row_reader.sv",
    "build/lp/src/rtl/corr_tap.sv",
    "build/lp/src/rtl/correlator.sv",
    "build/lp/src/rtl/tap_update.sv",
    "build/lp/src/rtl/ctle_stats.sv",
    "build/lp/src/rtl/adapt_ctrl.sv",
    "build/lp/src/rtl/cfg_axi.sv",
    "build/lp/src/rtl/cfg_regs.sv",
    "build/lp/src/rtl/coua_eqa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9411,
      "target_ns": 0.9411
    },
    {
      "port": "clk_rx",
      "period_ns": 1.2044,
      "target_ns": 1.2044
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coua_eqa_tb",
    "files": [
      "build/lp/src/tb/coua_eqa_ref_pkg.sv",
      "build/lp/src/tb/coua_eqa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=regs,clamp_irq_probe,clamp_irq_sources,clamp_irq_firmware_1_3 +seed=2",
      "+test=readback +seed=3",
      "+test=latency,clamp_irq_core_reset +seed=4",
      "+test=lms,ctle +seed=5",
      "+test=settings,clamp_count +seed=7",
      "+test=rx_reset_capture,rx_reset_commit,clamp_count_rx_reset,clamp_irq_rx_reset +seed=8",
      "+test=core_reset_axi,core_reset_commit,clamp_count_core_reset +seed=10",
      "+test=core_reset_done +seed=11",
      "+test=core_reset_commit_drop +seed=13",
      "+test=irq_same_edge,clamp_irq +seed=14",
      "+test=test_mode,clamp_irq_same_edge +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/src/model/coua_eqa_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/physical.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
