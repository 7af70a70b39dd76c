# ------------------------------------------------------------------
# eco.tcl   DMAP timing ECO round on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 7_final 1

set block [ord::get_db_block]

# ==================================================================
# Parasitics
# ==================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# ==================================================================
# Changes
# ==================================================================

# Cells that stand now keep their places; only new and resized ones move.
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing $inst
    }
}

remove_fillers
global_route -start_incremental

foreach patch [lsort [glob -nocomplain [file join $project_dir eco *.tcl]]] {
    source $patch
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

foreach inst $standing {
    if {[$inst getMaster] ne "NULL"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}

# ==================================================================
# Rerouting
# ==================================================================

# The router keeps the wires of untouched nets; those whose pins moved
# or changed lose theirs first.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isWireOrdered]} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
filler_placement $filler_cells
global_connect
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    $top_signal_layer \
    {*}[run_hook detailed_route_args]

save_stage 8_eco
write_def [file join $results_dir eco.def]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 8_eco
