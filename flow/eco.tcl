# ------------------------------------------------------------------
# eco.tcl   DMAP timing ECO round on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 6_route 1

set block   [ord::get_db_block]
set reports [file join $results_dir reports]

# ==================================================================
# Extracted timing
# ==================================================================

# The timer sees the extraction only once the SPEF is read back, once
# for each corner.
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set spef [file join $::results_dir $name.spef]
    write_spef $spef
    foreach {corner tag} $::corners {
        read_spef -corner $corner $spef
    }
}

read_extraction 7_eco_before
report_worst_slack -max
report_worst_slack -min
report_tns

# ==================================================================
# Cells before the round
# ==================================================================

set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

# ==================================================================
# Changes
# ==================================================================

remove_fillers
global_route -start_incremental

foreach patch [lsort [glob -nocomplain [file join $project_dir eco *.tcl]]] {
    source $patch
}

repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold  -hold_margin  $eco_hold_margin

# Standing cells keep their places; only new and resized ones move.
set standing {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}

# ==================================================================
# Touched nets
# ==================================================================

# A net loses its wires when a cell on it is new, resized or moved, so
# the router takes it up again while the others keep theirs.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        puts "ECO: removed $name"
    }
}
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: $rerouted nets to reroute"

# ==================================================================
# Rerouting
# ==================================================================

global_route -end_incremental \
    -congestion_report_file [file join $reports 7_eco_congestion.rpt]
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    $top_signal_layer \
    -output_drc           [file join $reports 7_eco_drc.rpt] \
    {*}[run_hook detailed_route_args]

require_clean_route 7_eco [file join $reports 7_eco_drc.rpt]
save_stage 7_eco

read_extraction 7_eco_after
report_stage 7_eco
