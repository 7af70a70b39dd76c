# ------------------------------------------------------------------
# dmap_compact.toml   Sign-off of the compact outline
# ------------------------------------------------------------------

include = ["signoff/dmap_compact.limits.toml", "signoff/dmap_common.toml"]

# The RTL and bench are the release 1.2 copy that make v12-src writes.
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

# Release 1.2c: the release 1.2 logic laid out from its synthesis in the
# compact outline. A trial layout is judged with -D layout=NAME.
[vars]
layout = "dmap_compact"

[files]
synth = "build/eco12/synth/dmap.synth.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views_compact/dmap.lef"
built     = "build/$layout/views/dmap.lef"

[[rebuilt]]
committed = "views_compact/dmap_ss.lib"
built     = "build/$layout/views/dmap_ss.lib"

[[rebuilt]]
committed = "views_compact/dmap_ff.lib"
built     = "build/$layout/views/dmap_ff.lib"

[[rebuilt]]
committed = "views_compact/dmap_shift_ss.lib"
built     = "build/$layout/views/dmap_shift_ss.lib"

[[rebuilt]]
committed = "views_compact/dmap_shift_ff.lib"
built     = "build/$layout/views/dmap_shift_ff.lib"

[[rebuilt]]
committed = "views_compact/dmap_func.sdc"
built     = "build/$layout/views/dmap_func.sdc"

[[rebuilt]]
committed = "views_compact/dmap_shift.sdc"
built     = "build/$layout/views/dmap_shift.sdc"
