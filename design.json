{
  "top": "svd_engine",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/svd_regs.sv",
    "rtl/svd_link.sv",
    "rtl/fp_add.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_divsqrt_select.sv",
    "rtl/fp_divsqrt.sv",
    "rtl/svd_lane.sv",
    "rtl/svd_accumulator.sv",
    "rtl/svd_tree.sv",
    "rtl/svd_rotation.sv",
    "rtl/svd_angle.sv",
    "rtl/sram_256x128.sv",
    "rtl/svd_column_store.sv",
    "rtl/svd_load.sv",
    "rtl/svd_unload.sv",
    "rtl/svd_writeback.sv",
    "rtl/svd_sequencer.sv",
    "rtl/svd_core.sv",
    "rtl/svd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "svd_engine_tb",
    "files": [
      "tb/svd_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=special",
      "+test=sizes",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=illegal",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=both_resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/svd_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
