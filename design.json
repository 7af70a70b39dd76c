{
  "top": "dmap",
  "files": [
    "rtl/dmap.v",
    "rtl/dmap_lookahead.v",
    "rtl/dmap_energy.v",
    "rtl/dmap_table.v",
    "rtl/dmap_lane.v",
    "rtl/dmap_llr_dim.v",
    "rtl/dmap_adapt.v",
    "rtl/dmap_ctrl.v",
    "rtl/dmap_sram_2p.v",
    "rtl/dmap_clock_gate.v",
    "rtl/dmap_sync.v",
    "rtl/dmap_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",     "period_ns": 0.941, "target_ns": 0.941},
    {"port": "cfg_clk", "period_ns": 4.0,   "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dmap_tb",
    "files": ["tb/dmap_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dmap_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/dmap_func.sdc"]},
  "goal": {"figure": "bench_lane_mbaud", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
