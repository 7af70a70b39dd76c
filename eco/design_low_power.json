{
  "top": "dmap",
  "files": [
    "build/low_power/src/rtl/dmap.v",
    "build/low_power/src/rtl/dmap_lookahead.v",
    "build/low_power/src/rtl/dmap_energy.v",
    "build/low_power/src/rtl/dmap_table.v",
    "build/low_power/src/rtl/dmap_lane.v",
    "build/low_power/src/rtl/dmap_llr_dim.v",
    "build/low_power/src/rtl/dmap_adapt.v",
    "build/low_power/src/rtl/dmap_ctrl.v",
    "build/low_power/src/rtl/dmap_clip_count.v",
    "build/low_power/src/rtl/dmap_version.v",
    "build/low_power/src/rtl/dmap_sram_2p.v",
    "build/low_power/src/rtl/dmap_clock_gate.v",
    "build/low_power/src/rtl/dmap_sync.v",
    "build/low_power/src/rtl/dmap_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "dmap_tb",
    "files": [
      "build/low_power/src/tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/low_power/src/tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=adapt",
      "+test=table",
      "+test=regs",
      "+test=gaps",
      "+test=mreset",
      "+test=creset",
      "+test=both",
      "+test=handshake",
      "+test=xreset",
      "+test=lookup"
    ],
    "defines": {
      "DMAP_CASES": "\"build/low_power/src/tests/cases/\""
    }
  },
  "spec": "doc/plan.rst",
  "model": "build/low_power/src/model/dmap_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dmap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_mbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
