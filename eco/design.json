{
  "top": "svd_engine",
  "files": [
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/svd_regs.sv",
    "build/eco/src/rtl/svd_link.sv",
    "build/eco/src/rtl/fp_add.sv",
    "build/eco/src/rtl/fp_mul.sv",
    "build/eco/src/rtl/fp_divsqrt_select.sv",
    "build/eco/src/rtl/fp_divsqrt.sv",
    "build/eco/src/rtl/svd_lane.sv",
    "build/eco/src/rtl/svd_accumulator.sv",
    "build/eco/src/rtl/svd_tree.sv",
    "build/eco/src/rtl/svd_rotation.sv",
    "build/eco/src/rtl/svd_angle.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/svd_column_store.sv",
    "build/eco/src/rtl/svd_load.sv",
    "build/eco/src/rtl/svd_unload.sv",
    "build/eco/src/rtl/svd_writeback.sv",
    "build/eco/src/rtl/svd_sequencer.sv",
    "build/eco/src/rtl/svd_core.sv",
    "build/eco/src/rtl/svd_engine.sv"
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
      "build/eco/src/tb/svd_engine_tb.sv"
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
