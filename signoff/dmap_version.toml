# ------------------------------------------------------------------
# dmap_version.toml   Mutants of the VERSION decode
# ------------------------------------------------------------------

include = "signoff/dmap.toml"

# Every other module is simulated as written, so that the draw falls on
# the VERSION decode. The top level can't be kept, so its port registers
# and valid tags are drawn as well. dmap_llr_dim, dmap_sram_2p,
# dmap_clock_gate and dmap_sync are kept with the modules that hold them.
[[mutants.keep]]
module = "dmap_lookahead"
reason = "outside the VERSION decode"

[[mutants.keep]]
module = "dmap_energy"
reason = "outside the VERSION decode"

[[mutants.keep]]
module = "dmap_table"
reason = "outside the VERSION decode"

[[mutants.keep]]
module = "dmap_lane"
reason = "outside the VERSION decode"

[[mutants.keep]]
module = "dmap_adapt"
reason = "outside the VERSION decode"

[[mutants.keep]]
module = "dmap_reset_sync"
reason = "outside the VERSION decode"

[[mutants.keep]]
module = "dmap_ctrl"
reason = "outside the VERSION decode; drawn by the clip-count configuration"

[[mutants.keep]]
module = "dmap_clip_count"
reason = "outside the VERSION decode; drawn by the clip-count configuration"
