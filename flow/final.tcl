# ------------------------------------------------------------------
# final.tcl   DMAP final database, netlist and parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# An ECO layout takes its final files from its own last stage
set final_from  7_eco
set final_stage 8_final
if {[info exists ::env(FINAL_FROM)]} {
    set final_from  $::env(FINAL_FROM)
    set final_stage $::env(FINAL_STAGE)
}

open_stage $final_from 1

# ==================================================================
# Views
# ==================================================================

# The database and DEF go out before extraction, which drops the
# router's patches.
save_stage $final_stage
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

report_stage $final_stage
