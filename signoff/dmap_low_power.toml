# ------------------------------------------------------------------
# dmap_low_power.toml   Sign-off of the low-power grade
# ------------------------------------------------------------------

include = ["signoff/dmap_low_power.limits.toml", "signoff/dmap_common.toml"]

# The release 1.2 RTL with gated SRAM port clocks, and the benches with
# the rules of the new gates, which make low-power-src writes
design = "eco/design_low_power.json"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmap_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmap_shift.sdc"]

# ------------------------------------------------------------------
# Clock gating bench
# ------------------------------------------------------------------

# Reads the clock gates inside the design, so it is not the design's bench
[[extra_bench]]
top      = "dmap_gating_tb"
files    = ["build/low_power/src/tb/dmap_gating_tb.sv"]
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
files    = ["build/low_power/src/tb/dmap_gating_cases_tb.sv"]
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
# SRAM port clock bench
# ------------------------------------------------------------------

# Pulses at both clock pins of every macro against the port's enable, the
# main reset and scan_en. It binds a probe into the macro, so it is not the
# design's bench. The workload run replays the main bench's workload case.
[[extra_bench]]
top      = "dmap_sram_clock_tb"
files    = ["tb/dmap_sram_clock_tb.sv"]
defines  = { SRAM_CLOCK_CASES = "\"build/low_power/src/tests/cases/\"" }
plusargs = ["+test=workload", "+test=readback_at_lookup", "+test=preload_at_write",
            "+test=first_read_after_reset", "+test=same_address", "+test=shift",
            "+test=test_mode"]

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# Release 1.2p: the grade's own synthesis in the release 1.0 outline. A
# trial layout is judged with -D layout=NAME.
[vars]
layout = "dmap_low_power"

[files]
synth = "build/low_power/synth/dmap.synth.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make low-power-views builds them

[[rebuilt]]
committed = "views_low_power/dmap.lef"
built     = "build/$layout/views/dmap.lef"

[[rebuilt]]
committed = "views_low_power/dmap_ss.lib"
built     = "build/$layout/views/dmap_ss.lib"

[[rebuilt]]
committed = "views_low_power/dmap_ff.lib"
built     = "build/$layout/views/dmap_ff.lib"

[[rebuilt]]
committed = "views_low_power/dmap_shift_ss.lib"
built     = "build/$layout/views/dmap_shift_ss.lib"

[[rebuilt]]
committed = "views_low_power/dmap_shift_ff.lib"
built     = "build/$layout/views/dmap_shift_ff.lib"

[[rebuilt]]
committed = "views_low_power/dmap_func.sdc"
built     = "build/$layout/views/dmap_func.sdc"

[[rebuilt]]
committed = "views_low_power/dmap_shift.sdc"
built     = "build/$layout/views/dmap_shift.sdc"
