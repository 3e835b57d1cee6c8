{
  "top": "coua_eqa",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_divider.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/snapshot_ram.sv",
    "rtl/snapshot_mem.sv",
    "rtl/capture.sv",
    "rtl/coef_port.sv",
    "rtl/row_reader.sv",
    "rtl/corr_tap.sv",
    "rtl/correlator.sv",
    "rtl/tap_update.sv",
    "rtl/ctle_stats.sv",
    "rtl/adapt_ctrl.sv",
    "rtl/cfg_axi.sv",
    "rtl/cfg_regs.sv",
    "rtl/coua_eqa.sv"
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
      "tb/coua_eqa_ref_pkg.sv",
      "tb/coua_eqa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=regs +seed=2",
      "+test=readback +seed=3",
      "+test=latency +seed=4",
      "+test=lms,ctle +seed=5",
      "+test=settings +seed=7",
      "+test=rx_reset_capture,rx_reset_commit +seed=8",
      "+test=core_reset_axi,core_reset_commit +seed=10",
      "+test=core_reset_done +seed=11",
      "+test=core_reset_commit_drop +seed=13",
      "+test=irq_same_edge +seed=14",
      "+test=test_mode +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/coua_eqa_model.py",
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
