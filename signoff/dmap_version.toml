# ------------------------------------------------------------------
# dmap_version.toml   Mutants of the control block and VERSION
# ------------------------------------------------------------------

include = "signoff/dmap.toml"

# The VERSION decode sits inside the control block, and a draw can only
# keep a module whole, with the modules inside it, so this draw falls on
# the control block with the decode and on the top level. Every other
# module is simulated as written. dmap_llr_dim and dmap_sram_2p are kept
# with the modules that hold them, and the clock gates and synchronizers
# of the control block are drawn with it.

[[mutants.keep]]
module = "dmap_lookahead"
reason = "outside the control block and the VERSION decode"

[[mutants.keep]]
module = "dmap_energy"
reason = "outside the control block and the VERSION decode"

[[mutants.keep]]
module = "dmap_table"
reason = "outside the control block and the VERSION decode"

[[mutants.keep]]
module = "dmap_lane"
reason = "outside the control block and the VERSION decode"

[[mutants.keep]]
module = "dmap_adapt"
reason = "outside the control block and the VERSION decode"

[[mutants.keep]]
module = "dmap_reset_sync"
reason = "outside the control block and the VERSION decode"

[[mutants.keep]]
module = "dmap_clip_count"
reason = "outside the control block; drawn by the clip-count configuration"
