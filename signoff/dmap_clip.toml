# ------------------------------------------------------------------
# dmap_clip.toml   Mutants of the clip counts and the control port
# ------------------------------------------------------------------

include = "signoff/dmap.toml"

# Every other module is simulated as written, so that the draw falls on
# the clip counts and the control port. The top level can't be kept, so
# its port registers and valid tags are drawn as well. dmap_llr_dim and
# dmap_sram_2p are kept with the modules that hold them.
[[mutants.keep]]
module = "dmap_lookahead"
reason = "outside the clip count logic"

[[mutants.keep]]
module = "dmap_energy"
reason = "outside the clip count logic"

[[mutants.keep]]
module = "dmap_table"
reason = "outside the clip count logic"

[[mutants.keep]]
module = "dmap_lane"
reason = "outside the clip count logic"

[[mutants.keep]]
module = "dmap_adapt"
reason = "outside the clip count logic"

[[mutants.keep]]
module = "dmap_clock_gate"
reason = "outside the clip count logic"

[[mutants.keep]]
module = "dmap_sync"
reason = "outside the clip count logic"

[[mutants.keep]]
module = "dmap_reset_sync"
reason = "outside the clip count logic"
