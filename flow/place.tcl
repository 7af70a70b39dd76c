# ------------------------------------------------------------------
# place.tcl   DMAP global and detailed placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 3_scan 0

# ==================================================================
# Global placement
# ==================================================================

global_placement -timing_driven -routability_driven -density $place_density \
    {*}[run_hook global_placement_args]

# ==================================================================
# Electrical repair
# ==================================================================

# This also builds the buffer tree of scan_en, which loads every flop.
estimate_parasitics -placement
repair_design {*}[run_hook repair_design_args]

# ==================================================================
# Legalization
# ==================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
