# ------------------------------------------------------------------
# global_place.tcl   DMAP timing-driven global placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 3_scan 0

# ==================================================================
# Global placement
# ==================================================================

global_placement -timing_driven -routability_driven -density $place_density \
    {*}[run_hook global_placement_args]

estimate_parasitics -placement
report_stage 4_global
save_stage 4_global
