{
  "top": "dmap",
  "files": [
    "build/eco12/src/rtl/dmap.v",
    "build/eco12/src/rtl/dmap_lookahead.v",
    "build/eco12/src/rtl/dmap_energy.v",
    "build/eco12/src/rtl/dmap_table.v",
    "build/eco12/src/rtl/dmap_lane.v",
    "build/eco12/src/rtl/dmap_llr_dim.v",
    "build/eco12/src/rtl/dmap_adapt.v",
    "build/eco12/src/rtl/dmap_ctrl.v",
    "build/eco12/src/rtl/dmap_clip_count.v",
    "build/eco12/src/rtl/dmap_version.v",
    "build/eco12/src/rtl/dmap_sram_2p.v",
    "build/eco12/src/rtl/dmap_clock_gate.v",
    "build/eco12/src/rtl/dmap_sync.v",
    "build/eco12/src/rtl/dmap_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.842,
      "target_ns": 0.842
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
      "build/fast/src/tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fast/src/tests/cases"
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
      "DMAP_CASES": "\"build/fast/src/tests/cases/\""
    }
  },
  "spec": "doc/plan.rst",
  "model": "build/eco12/src/model/dmap_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dmap_fast_func.sdc"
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
