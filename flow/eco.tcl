# ------------------------------------------------------------------
# eco.tcl   DMAP timing ECO round on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 6_route 1

set block   [ord::get_db_block]
set reports [file join $results_dir reports]
file mkdir $reports

# ==================================================================
# Extracted timing
# ==================================================================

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

# Buffers that timing repair added after the tree can leave a slew or
# load over its limit, as on the scan enable tree. The timer takes the
# nets that case analysis holds as ideal, so the test ports are released
# while the repair runs, and held again after it.
unset_case_analysis [get_ports $held_test_ports]
repair_design {*}[run_hook repair_design_args]
set_case_analysis 0 [get_ports $held_test_ports]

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
read_extraction 7_eco_after

# ==================================================================
# Stage balance by threshold recovery
# ==================================================================

# The rounding stage of each lane ends well ahead of the other lane
# stages. Its logic moves from LVT and SLVT to RVT, the cells with most
# slack first, while the stage keeps at least balance_target over the
# worst lane stage. The flavours share one footprint, so nothing moves
# and no wire changes.
proc stage_pins {pattern} {
    set pins {}
    foreach pin [all_registers -data_pins] {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[string match */D $name] && [regexp $pattern $name]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc worst_of {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc cone_of {pins} {
    set cells   [dict create]
    set pending {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net     [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[regexp $::sequential_pattern [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        dict set cells [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return [dict values $cells]
}

set floor 1e9
foreach pattern $balanced_stages {
    set floor [expr {min($floor, [worst_of [stage_pins $pattern]])}]
}
set target [expr {$floor + $balance_target}]

foreach pattern $recovered_stages {
    set pins    [stage_pins $pattern]
    set ranked  {}
    foreach inst [cone_of $pins] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} {
            continue
        }
        set slack 1e9
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[llength $pin] == 1} {
                    set slack [expr {min($slack, [get_property $pin slack_max])}]
                }
            }
        }
        if {$slack < 1e9} {
            lappend ranked [list $slack $inst $master ${stem}R]
        }
    }

    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lassign $entry slack inst master slower
        if {[get_lib_cells -quiet */$slower] eq ""} {
            continue
        }
        replace_cell [$inst getName] $slower
        if {[worst_of $pins] < $target} {
            replace_cell [$inst getName] $master
        } else {
            incr swapped
        }
    }
    puts [format "Balance: %d of %d cells behind %s to RVT, worst %.1f ps, target %.1f ps" \
        $swapped [llength $ranked] $pattern [worst_of $pins] $target]
}

save_stage 7_eco
report_stage 7_eco
