# ------------------------------------------------------------------
# dmap_fast.toml   Sign-off of the 1.1875 GHz speed grade
# ------------------------------------------------------------------

include = ["signoff/dmap_fast.limits.toml", "signoff/dmap_common.toml"]

# The release 1.2 RTL with the speed grade's bench, which make fast-src
# writes
design = "eco/design_fast.json"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmap_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmap_shift.sdc"]

# ------------------------------------------------------------------
# Clock gating bench
# ------------------------------------------------------------------

# Reads the clock gates inside the design, so it is not the design's bench
[[extra_bench]]
top      = "dmap_gating_tb"
files    = ["build/fast/src/tb/dmap_gating_tb.sv"]
plusargs = ["+test=traffic", "+test=reset", "+test=scan"]

# ------------------------------------------------------------------
# Benches for restructured logic
# ------------------------------------------------------------------

# Each field written under traffic and held to its release 1.2 edge. The
# cases come from make edge-bench-cases.
[[extra_bench]]
top      = "dmap_edge_tb"
files    = ["tb/dmap_edge_tb.sv"]
defines  = { EDGE_CASES = "\"build/edge_bench/cases/\"" }
plusargs = ["+test=bin_shift", "+test=bin_offset", "+test=prior_1", "+test=prior_3",
            "+test=prior_5", "+test=prior_7", "+test=rate", "+test=freeze_accumulate",
            "+test=freeze_table", "+test=preload"]

# Unit benches, sampled here. make unit-benches runs every input. They
# build their unit from the RTL, so no mutant of the flattened design
# reaches them.
[[extra_bench]]
top      = "dmap_scale_tb"
files    = ["tb/dmap_scale_tb.sv"]
plusargs = ["+test=sampled +seed=1"]

# The cases come from make llr-dim-cases
[[extra_bench]]
top      = "dmap_llr_dim_tb"
files    = ["tb/dmap_llr_dim_tb.sv"]
defines  = { DMAP_LLR_DIM_CASES = "\"build/unit_bench/llr_dim/\"" }
plusargs = ["+test=sampled +seed=1"]

# Clock gates at a preload abandoned by a control reset, at a lookup
# repeated after a main reset, and in shift with test_mode high
[[extra_bench]]
top      = "dmap_gating_cases_tb"
files    = ["tb/dmap_gating_cases_tb.sv"]
plusargs = ["+test=preload_abandon", "+test=lookup_repeat", "+test=test_shift"]

# Near-ties of two compared metrics next to a rounding step, and level 0
# and level 7 metrics that win their trees, driven at the ports. The cases
# come from make llr-port-cases.
[[extra_bench]]
top      = "dmap_llr_port_tb"
files    = ["tb/dmap_llr_port_tb.sv"]
defines  = { LLR_PORT_CASES = "\"build/llr_port_bench/cases/\"" }
plusargs = ["+test=compare", "+test=metric"]

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# Release 1.2f: the release 1.2 synthesis at 842 ps in the release 1.0
# outline. A trial layout is judged with -D layout=NAME.
[vars]
layout = "dmap_fast"

[files]
synth = "build/fast/synth/dmap.synth.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make fast-views builds them, the func files from the 842 ps constraints

[[rebuilt]]
committed = "views_fast/dmap.lef"
built     = "build/$layout/views/dmap.lef"

[[rebuilt]]
committed = "views_fast/dmap_ss.lib"
built     = "build/$layout/views/dmap_ss.lib"

[[rebuilt]]
committed = "views_fast/dmap_ff.lib"
built     = "build/$layout/views/dmap_ff.lib"

[[rebuilt]]
committed = "views_fast/dmap_shift_ss.lib"
built     = "build/$layout/views/dmap_shift_ss.lib"

[[rebuilt]]
committed = "views_fast/dmap_shift_ff.lib"
built     = "build/$layout/views/dmap_shift_ff.lib"

[[rebuilt]]
committed = "views_fast/dmap_func.sdc"
built     = "build/$layout/views/dmap_func.sdc"

[[rebuilt]]
committed = "views_fast/dmap_shift.sdc"
built     = "build/$layout/views/dmap_shift.sdc"
