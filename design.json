{
  "top": "ipsg",
  "files": [
    "rtl/ipsg_pkg.sv",
    "rtl/ipsg_sram_256x64.sv",
    "rtl/ipsg_clock_gate.sv",
    "rtl/ipsg_sync.sv",
    "rtl/ipsg_reset_sync.sv",
    "rtl/ipsg_key_stage.sv",
    "rtl/ipsg_way.sv",
    "rtl/ipsg_compare.sv",
    "rtl/ipsg_resolve.sv",
    "rtl/ipsg_stash.sv",
    "rtl/ipsg_engine.sv",
    "rtl/ipsg_counters.sv",
    "rtl/ipsg_registers.sv",
    "rtl/ipsg_reg_port.sv",
    "rtl/ipsg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipsg_tb",
    "files": [
      "tb/ipsg_tb_lookup.sv",
      "tb/ipsg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=capacity +seed=2",
      "+test=parity +seed=3",
      "+test=review +seed=4",
      "+test=core_reset +seed=5",
      "+test=reg_reset +seed=6",
      "+test=counters +seed=7",
      "+test=random +seed=8",
      "+test=near_miss +seed=9",
      "+test=stash_rank +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipsg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ipsg_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
