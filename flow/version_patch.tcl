# ------------------------------------------------------------------
# version_patch.tcl   VERSION register by spare rewiring on release 1.1
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] version_setup.tcl]

read_timing_libraries
read_db $::env(ECO_START)
apply_constraints 1

set block   [ord::get_db_block]
set reports [file join $results_dir reports]
file mkdir $reports

# ==================================================================
# Names and helpers
# ==================================================================

proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the start layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Every cell with its master, place, orientation and status, fill too
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

proc require_same_cells {before when} {
    set after [cell_state]
    set changed 0
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            puts "ECO: $name removed $when"
            incr changed
        } elseif {[dict get $after $name] ne $entry} {
            puts "ECO: $name changed $when: $entry -> [dict get $after $name]"
            incr changed
        }
    }
    foreach name [dict keys $after] {
        if {![dict exists $before $name]} {
            puts "ECO: $name added $when"
            incr changed
        }
    }
    if {$changed > 0} {
        error "ECO: $changed cells differ from the start layout $when"
    }
    puts "ECO: all [dict size $before] cells as in the start layout $when"
}

# Copies of a register output through buffers, the register's own net
# first
proc buffered_copies {source_net} {
    set found   {}
    set pending [list $source_net]
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The copy with a pin nearest to a point
proc nearest_copy {nets point} {
    set best       ""
    set best_reach 1e12
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set reach [distance [centre [$iterm getInst]] $point]
            if {$reach < $best_reach} {
                set best_reach $reach
                set best $net
            }
        }
    }
    return $best
}

set before [cell_state]
global_route -start_incremental

# ==================================================================
# Signals of the release 1.1 layout
# ==================================================================

set copies [dict create]
set address_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
    set net [pin_net [find_inst "u_ctrl.port_addr\[$bit\]\$_DFF_P_"] QN]
    dict set copies "addr_n\[$bit\]" [buffered_copies $net]
    lappend address_nets $net
}

# The decode of address bits 7 to 4 all low is the one AND4 that reads
# those four register outputs.
set upper_bits [lsort [lrange $address_nets 4 7]]
set high_zero  {}
foreach inst [$block getInsts] {
    if {![string match AND4x* [[$inst getMaster] getName]]} {
        continue
    }
    set inputs {}
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {[lsort $inputs] eq $upper_bits && $output ne "NULL"} {
        lappend high_zero $output
    }
}
if {[llength $high_zero] != 1} {
    error "ECO: [llength $high_zero] decodes of address bits 7 to 4 found, one expected"
}
dict set copies high_zero $high_zero
puts "ECO: high_zero is net [$high_zero getName]"

foreach bit $version_bits {
    set flop [find_inst "u_ctrl.read_word_q\[$bit\]\$_DFF_P_"]
    dict set copies "read_value\[$bit\]" [list [pin_net $flop D]]
}

# ==================================================================
# Spare rewiring
# ==================================================================

set log       [open [file join $results_dir version_connections.txt] w]
set cells_log [open [file join $results_dir eco_cells.txt] w]
puts $log       [format "%-28s %-34s %s" pin before after]
puts $cells_log [format "%-60s %-24s %10s %10s" instance cell x_um y_um]

set touched [dict create]
# Spares are held against the resizer; the hold is lifted for the
# rewiring only.
proc rewire {iterm net} {
    global log touched
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched $old_name $old
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    dict set touched [$net getName] $net
    puts $log [format "%-28s %-34s %s" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        $old_name [$net getName]]
}

proc logic_net {name} {
    set net_name "eco_version_$name"
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $net_name]
    }
    return $net
}

foreach {index function pins} $version_gates {
    lassign $function kind output
    set inst [find_inst "${version_group}_$index"]
    set master [[$inst getMaster] getName]
    if {![string match "${kind}x*" $master]} {
        error "ECO: [$inst getName] is $master, not $kind"
    }

    foreach {pin signal} $pins {
        if {[dict exists $copies $signal]} {
            set net [nearest_copy [dict get $copies $signal] [centre $inst]]
        } else {
            set net [logic_net $signal]
        }
        rewire [$inst findITerm $pin] $net
    }
    rewire [$inst findITerm Y] [logic_net $output]

    lassign [$inst getLocation] x y
    puts $cells_log [format "%-60s %-24s %10.3f %10.3f" [$inst getName] $master \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

foreach bit $version_bits {
    set flop [find_inst "u_ctrl.read_word_q\[$bit\]\$_DFF_P_"]
    rewire [$flop findITerm D] [logic_net "read_next_$bit"]
}
close $log
close $cells_log

# Unnamed inputs of the used gates stay tied, and every new net has one
# driver and a load.
foreach {index function pins} $version_gates {
    set inst [find_inst "${version_group}_$index"]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni [dict keys $pins]} {
            if {![string match "${version_group}_tie*_net" [[$iterm getNet] getName]]} {
                error "ECO: [$inst getName]/[[$iterm getMTerm] getName] is not tied low"
            }
        }
    }
}
foreach net [$block getNets] {
    if {![string match eco_version_* [$net getName]]} {
        continue
    }
    set drivers 0
    set loads   0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "ECO: net [$net getName] has $drivers drivers and $loads loads"
    }
}

require_same_cells $before "after rewiring"
save_stage 1_patch

# ==================================================================
# Routing
# ==================================================================

# Only nets that gained or lost a pin lose their wires. Signals stay
# below M8, so the grid on M8 and M9 is never touched. No antenna
# diode may be added in a metal-only change, so antennas are checked
# and not repaired.
set routed_list [open [file join $results_dir eco_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
    puts $routed_list $name
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $routed_list
puts "ECO: [dict size $touched] nets to route"

global_route -end_incremental \
    -congestion_report_file [file join $reports 2_route_congestion.rpt]

detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    $top_signal_layer \
    -output_drc           [file join $reports 2_route_drc.rpt] \
    {*}[run_hook detailed_route_args]

require_clean_route 2_route [file join $reports 2_route_drc.rpt]
check_antennas
require_same_cells $before "after routing"

estimate_parasitics -global_routing
report_checks -path_delay max -through [get_pins ${version_group}_*/Y] -group_path_count 4 -format full_clock_expanded
report_checks -path_delay min -through [get_pins ${version_group}_*/Y] -group_path_count 4
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 2_route
