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
# Layout
# ------------------------------------------------------------------

# The baseline of the speed grade: the release 1.2 synthesis at 842 ps in
# the release 1.0 outline. A trial layout is judged with -D layout=NAME.
[vars]
layout = "dmap_fast"

[files]
synth = "build/fast/synth/dmap.synth.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"
