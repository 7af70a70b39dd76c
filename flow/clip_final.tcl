# ------------------------------------------------------------------
# clip_final.tcl   Final files of the clip-count ECO layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_route 1

# ==================================================================
# Views
# ==================================================================

# The database and DEF go out before extraction, which drops the
# router's patches.
save_stage 3_final
write_db  [file join $results_dir final.odb]
write_def [file join $results_dir final.def]

set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER} ||
        [string match DECAP* [[$inst getMaster] getName]]} {
        lappend physical_only [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] [file join $results_dir final.v]

# ==================================================================
# Parasitics and timing
# ==================================================================

read_extraction final
report_clock_skew

report_stage 3_final
