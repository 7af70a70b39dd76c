# ------------------------------------------------------------------
# dmap.toml   DMAP sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/dmap.limits.toml", "signoff/dmap_common.toml"]

# The RTL and bench are the release 1.2.1 copy that make v12-src writes.
design = "eco/design_1_2.json"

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
files    = ["build/eco12/src/tb/dmap_gating_tb.sv"]
plusargs = ["+test=traffic", "+test=reset", "+test=scan"]

# Release 1.2.1, laid out afresh in the release 1.0 outline. A trial
# layout is judged with -D layout=NAME.
[vars]
layout = "dmap_main"

[files]
synth = "build/eco12/synth/dmap.synth.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/dmap.lef"
built     = "build/$layout/views/dmap.lef"

[[rebuilt]]
committed = "views/dmap_ss.lib"
built     = "build/$layout/views/dmap_ss.lib"

[[rebuilt]]
committed = "views/dmap_ff.lib"
built     = "build/$layout/views/dmap_ff.lib"

[[rebuilt]]
committed = "views/dmap_shift_ss.lib"
built     = "build/$layout/views/dmap_shift_ss.lib"

[[rebuilt]]
committed = "views/dmap_shift_ff.lib"
built     = "build/$layout/views/dmap_shift_ff.lib"

[[rebuilt]]
committed = "views/dmap_func.sdc"
built     = "build/$layout/views/dmap_func.sdc"

[[rebuilt]]
committed = "views/dmap_shift.sdc"
built     = "build/$layout/views/dmap_shift.sdc"

