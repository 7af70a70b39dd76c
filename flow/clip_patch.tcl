# ------------------------------------------------------------------
# clip_patch.tcl   Clip-count logic and spare cells on release 1.0
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clip_setup.tcl]

read_timing_libraries
read_db $::env(ECO_START)
apply_constraints 1

set block [ord::get_db_block]
set db    [ord::get_db]
set reports [file join $results_dir reports]
file mkdir $reports

source $::env(ECO_LOGIC)

# ==================================================================
# Cells before the change
# ==================================================================

# Every start cell but fill keeps its place and master; fill gives way.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ==================================================================
# Names and helpers
# ==================================================================

# The layout writes bus bits of hierarchical names escaped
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

# Nets that carry a signal, followed from its source through buffers
# and inverter pairs
proc true_nets {source_net} {
    set found   {}
    set pending [list [list $source_net 0]]
    set seen    [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {!$inverted} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^BUFx} $master]} {
                set next $inverted
            } elseif {[regexp {^INVx} $master]} {
                set next [expr {!$inverted}]
            } else {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next]
                }
            }
        }
    }
    return $found
}

# The net of a list that has a load nearest to a point
proc nearest_net {nets point} {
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

# ==================================================================
# Inputs from the release 1.0 layout
# ==================================================================

# Register outputs are QN, and the logic takes them inverted. The read
# value is the net that fed the read word register until now.
set port_net [dict create]
dict set port_net llr_valid_n [pin_net [find_inst {u_lane_gen[0].u_lane.valid_output$_SDFF_PP0_}] QN]
for {set bit 0} {$bit < 144} {incr bit} {
    set lane  [expr {$bit / 72}]
    set field [expr {$bit % 72}]
    set flop  [find_inst "u_lane_gen\[$lane\].u_lane.llr_data\[$field\]\$_SDFF_PP0_"]
    dict set port_net "llr_data_n\[$bit\]" [pin_net $flop QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set port_net "port_addr_n\[$bit\]" [pin_net [find_inst "u_ctrl.port_addr\[$bit\]\$_DFF_P_"] QN]
}
set read_registers [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [find_inst "u_ctrl.read_word_q\[$bit\]\$_DFF_P_"]
    dict set port_net "read_value\[$bit\]" [pin_net $flop D]
    dict set read_registers "read_next\[$bit\]" $flop
}

# Clock, reset and scan enable are taken from the nearest branch of
# their trees once the cells are placed.
set reset_source [pin_net [find_inst u_reset_sync_main.u_bypass_select] Y]
set reset_nets   [true_nets $reset_source]
set enable_nets  [true_nets [[$block findBTerm $scan_enable_port] getNet]]

# A leaf of the start tree drives only flops and macros; some nets that
# the tree builder named as leaves also drive buffers and gates, and
# arrive 100 ps early.
set clock_leaves  {}
set gate_branches {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} {
        continue
    }
    set drives_gate 0
    set drives_tree 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set drives_gate 1
        } elseif {[string match BUF* $master]} {
            set drives_tree 1
        }
    }
    if {!$drives_gate && !$drives_tree} {
        lappend clock_leaves $net
    }

    # The start tree feeds each gated bank's gate from a branch above
    # the leaves and balances the gated leaves below it. The count
    # bank's gate joins the nearest such branch, so that its flops, one
    # gate and one buffer further down, are clocked near the tree's mean.
    if {$drives_gate} {
        lappend gate_branches $net
    }
}
puts "ECO: [llength $reset_nets] reset nets, [llength $enable_nets] scan enable nets, [llength $clock_leaves] clock leaves, [llength $gate_branches] gate branches"

# ==================================================================
# Cells
# ==================================================================

set scan_master [$db findMaster $scan_cell]
set new_cells   {}
set new_flops   {}
set tree_pins   {}
set nets        [dict create]

proc logic_net {name} {
    global nets block
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block "eco_[string map {[ _ ] _} $name]"]
    }
    return [dict get $nets $name]
}

foreach cell $eco_cells {
    lassign $cell name master pins
    if {[string match DFFHQN* $master]} {
        set inst [odb::dbInst_create $block $scan_master [layout_name $name]]
        lappend new_flops $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] [layout_name $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: could not create $name of $master"
    }
    lappend new_cells $inst

    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$net in {clk rst_n scan_en}} {
            lappend tree_pins [list $iterm $net]
        } elseif {[dict exists $port_net $net]} {
            $iterm connect [dict get $port_net $net]
        } elseif {[dict exists $read_registers $net]} {
            set register [dict get $read_registers $net]
            [$register findITerm D] disconnect
            [$register findITerm D] connect [logic_net $net]
            $iterm connect [logic_net $net]
        } elseif {[dict exists $eco_ports $net]} {
            error "ECO: port $net of the logic has no net in the layout"
        } else {
            $iterm connect [logic_net $net]
        }
    }
}
foreach flop $new_flops {
    lappend tree_pins [list [$flop findITerm SE] scan_en]
}
puts "ECO: [llength $new_cells] cells, [llength $new_flops] of them flops"


# ==================================================================
# First places
# ==================================================================

# Each new cell starts at the mean of the cells that it shares a net
# with, clock, reset and scan enable aside, and the means are taken
# again until the cells settle. Legalization then puts them in the
# nearest free sites.
set core     [$block getCoreArea]
set core_mid [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]

set place [dict create]
foreach inst $new_cells {
    dict set place $inst $core_mid
}

proc settle_places {cells rounds} {
    global place
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set terms [$net getITerms]
                if {[llength $terms] > 40} {
                    continue
                }
                foreach other $terms {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    if {[dict exists $place $other_inst]} {
                        lassign [dict get $place $other_inst] x y
                    } else {
                        lassign [centre $other_inst] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set place $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
            }
        }
    }
}

proc place_at_settled {cells} {
    global place
    foreach inst $cells {
        lassign [dict get $place $inst] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

settle_places $new_cells 40
place_at_settled $new_cells

# Start cells stay where they are; only new cells move into free sites.
proc legalize_new {} {
    global before block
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
}

legalize_new

# ==================================================================
# Clock, reset and scan enable
# ==================================================================

# The count bank's gate drives its flops through buffers of the tree's
# leaf size, one for each group of at most 16 flops, split by halving
# the group's longer side.
proc split_group {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set xs {}
    set ys {}
    foreach inst $members {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set ranked {}
    foreach inst $members {
        lappend ranked [list $inst {*}[centre $inst]]
    }
    set ranked [lsort -integer -index $index $ranked]
    set half   [expr {[llength $ranked] / 2}]
    set first  {}
    set second {}
    foreach entry [lrange $ranked 0 [expr {$half - 1}]] {
        lappend first [lindex $entry 0]
    }
    foreach entry [lrange $ranked $half end] {
        lappend second [lindex $entry 0]
    }
    return [concat [split_group $first $limit] [split_group $second $limit]]
}

set gate      [find_inst u_clip.u_count_gate.u_icg]
set gated_net [pin_net $gate GCLK]
set gated     {}
foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend gated [$iterm getInst]
    }
}
set leaf_master [$db findMaster $eco_leaf_buffer]
set leaf_index  0
set leaf_buffers {}
foreach group [split_group $gated $eco_leaf_sinks] {
    set buffer [odb::dbInst_create $block $leaf_master "eco_clkbuf_leaf_$leaf_index"]
    set net    [odb::dbNet_create $block "eco_clknet_leaf_$leaf_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach flop $group {
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $net
        lassign [centre $flop] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $group]
    dict set place $buffer [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend leaf_buffers $buffer
    lappend new_cells $buffer
    incr leaf_index
}
$gated_net setSigType CLOCK
place_at_settled $leaf_buffers

# Clock pins go to the nearest ungated leaf with room for them, reset
# and scan enable pins to the nearest branch of their trees.
proc leaf_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The reset loads of the new logic hang on a buffer of their own, fed
# from the nearest reset branch, since the start tree's nets have no
# room for them (a first trial slowed the lane gate resets by 70 ps).
set reset_pins {}
set sum_x 0
set sum_y 0
foreach entry $tree_pins {
    lassign $entry iterm signal
    if {$signal eq "rst_n"} {
        lappend reset_pins $iterm
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
}
set reset_point  [list [expr {$sum_x / [llength $reset_pins]}] [expr {$sum_y / [llength $reset_pins]}]]
set reset_buffer [odb::dbInst_create $block [$db findMaster $eco_reset_buffer] eco_reset_buffer]
set reset_net    [odb::dbNet_create $block eco_reset]
[$reset_buffer findITerm A] connect [nearest_net $reset_nets $reset_point]
[$reset_buffer findITerm Y] connect $reset_net
foreach iterm $reset_pins {
    $iterm connect $reset_net
}
dict set place $reset_buffer $reset_point
place_at_settled [list $reset_buffer]
lappend new_cells $reset_buffer

foreach entry $tree_pins {
    lassign $entry iterm signal
    set point [centre [$iterm getInst]]
    switch -- $signal {
        clk {
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                $iterm connect [nearest_net $gate_branches $point]
                continue
            }
            set open {}
            foreach net $clock_leaves {
                if {[leaf_sinks $net] < $eco_leaf_limit} {
                    lappend open $net
                }
            }
            set net [nearest_net $open $point]
        }
        rst_n   { continue }
        scan_en { set net [nearest_net $enable_nets $point] }
    }
    $iterm connect $net
}

# ==================================================================
# Scan chains
# ==================================================================

# A chain is followed from its scan input through repeaters to each SI
# pin in turn, and ends at the gate in front of its scan output.
proc next_in_chain {net} {
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set pin    [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
                return [list $iterm $inverted]
            }
            if {[regexp {^(BUF|INV)x} $master] && ![string match clk* [$inst getName]]} {
                set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $flip]
                    }
                }
            }
        }
    }
    return {}
}

proc trace_chain {chain} {
    global block
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    while {1} {
        set step [next_in_chain $net]
        if {$step eq ""} {
            error "ECO: chain $chain breaks after [llength $flops] flops"
        }
        lassign $step iterm inverted
        incr inversions $inverted
        set inst [$iterm getInst]
        if {[string match scan_out_gate_* [$inst getName]]} {
            break
        }
        lappend flops $inst
        incr inversions
        set net [[$inst findITerm QN] getNet]
    }
    return [list $flops $inversions]
}

# Chain lengths after the change stay within one flop of each other
set main_chains {}
for {set chain 0} {$chain < $scan_chains_main} {incr chain} {
    lappend main_chains $chain
}
set lengths [dict create]
set owner   [dict create]
set total   [llength $new_flops]
foreach chain $main_chains {
    set flops [lindex [trace_chain $chain] 0]
    dict set lengths $chain [llength $flops]
    foreach flop $flops {
        dict set owner $flop $chain
    }
    incr total [llength $flops]
}
set base  [expr {$total / [llength $main_chains]}]
set extra [expr {$total % [llength $main_chains]}]
set quota [dict create]
set rank  0
set ranked {}
foreach chain $main_chains {
    lappend ranked [list $chain [dict get $lengths $chain]]
}
foreach entry [lsort -integer -decreasing -index 1 $ranked] {
    lassign $entry chain length
    set target [expr {$base + ($rank < $extra ? 1 : 0)}]
    if {$target < $length} {
        error "ECO: chain $chain already holds $length flops, over its target $target"
    }
    dict set quota $chain [expr {$target - $length}]
    incr rank
}

# Each new flop goes in ahead of the SI pin that follows its nearest
# chain flop on a chain with room left.
set taken [dict create]
set stitched 0
set link_nets {}
set chain_points [dict create]
dict for {candidate chain} $owner {
    dict set chain_points $candidate [centre $candidate]
}
foreach flop $new_flops {
    set point [centre $flop]
    set best ""
    set best_reach 1e12
    dict for {candidate chain} $owner {
        if {[dict get $quota $chain] == 0 || [dict exists $taken $candidate]} {
            continue
        }
        if {![dict exists $chain_points $candidate]} {
            dict set chain_points $candidate [centre $candidate]
        }
        set reach [distance [dict get $chain_points $candidate] $point]
        if {$reach < $best_reach} {
            set best_reach $reach
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "ECO: no chain has room for [$flop getName]"
    }
    set chain [dict get $owner $best]
    dict set taken $best 1
    dict incr quota $chain -1

    lassign [next_in_chain [[$best findITerm QN] getNet]] follower
    set link [$follower getNet]
    lappend link_nets $link
    $follower disconnect
    [$flop findITerm SI] connect $link
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "eco_scan_$stitched"]
        [$flop findITerm QN] connect $output
    }
    $follower connect $output
    dict set owner $flop $chain
    incr stitched
}
puts "ECO: $stitched flops stitched into chains 0 to [expr {$scan_chains_main - 1}]"

# ==================================================================
# Spare cells
# ==================================================================

# Groups of spare gates on a regular grid over the core, each with its
# inputs on tie-low cells, so that a later fix can rewire them in metal.
set spare_groups 0
set spare_cells  {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns)}]
        set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows)}]
        set group [format "spare_g%02d" $spare_groups]
        set members {}
        set inputs  {}
        set index   0
        foreach {master count} $spare_mix {
            for {set k 0} {$k < $count} {incr k} {
                set inst [odb::dbInst_create $block [$db findMaster $master] "${group}_$index"]
                lappend members $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
                incr index
            }
        }
        set tie_master [$db findMaster [lindex [split $tie_low_pin /] 0]]
        set tie_pin    [lindex [split $tie_low_pin /] 1]
        set tie_count  [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
        for {set k 0} {$k < $tie_count} {incr k} {
            set tie [odb::dbInst_create $block $tie_master "${group}_tie$k"]
            set net [odb::dbNet_create $block "${group}_tie${k}_net"]
            [$tie findITerm $tie_pin] connect $net
            foreach iterm [lrange $inputs [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend members $tie
        }
        foreach inst $members {
            dict set place $inst [list $x $y]
            $inst setDoNotTouch 1
        }
        place_at_settled $members
        lappend spare_cells {*}$members
        incr spare_groups
    }
}
puts "ECO: [llength $spare_cells] spare cells in $spare_groups groups"

legalize_new
global_connect

# ==================================================================
# Repair
# ==================================================================

# Start cells and nets are held while the new logic is repaired, so
# that only new cells change and the start placement keeps its timing.
set held_insts {}
set held_nets  {}
foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
# The scan links that now end on a new flop stay free for hold buffers.
set free_nets [dict create]
foreach net $link_nets {
    dict set free_nets [$net getName] 1
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![string match eco_* [$net getName]] &&
        ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# Start nets keep their routed parasitics from the release 1.0
# extraction; only new nets are estimated from placement.
estimate_parasitics -placement
foreach {corner tag} $corners {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
repair_design {*}[run_hook repair_design_args]
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold  -hold_margin  $eco_hold_margin

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalize_new
global_connect

report_checks -path_delay max -through [get_pins {u_clip*/*}] -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -through [get_pins {u_clip*/*}] -group_path_count 3

# ==================================================================
# Chain record
# ==================================================================

set record [open [file join $results_dir scan_chains.txt] w]
puts $record [format "%-6s %-8s %7s %10s  %-40s %s" chain clock length inversions first last]
for {set chain 0} {$chain <= $scan_chain_config} {incr chain} {
    lassign [trace_chain $chain] flops inversions
    set clock [expr {$chain == $scan_chain_config ? $config_clock_port : $main_clock_port}]
    puts $record [format "%-6d %-8s %7d %10d  %-40s %s" $chain $clock [llength $flops] \
        $inversions [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $record

# ==================================================================
# Added cells
# ==================================================================

set added [open [file join $results_dir eco_cells.txt] w]
puts $added [format "%-60s %-24s %10s %10s" instance cell x_um y_um]
set touched [dict create]
set added_count 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $added [format "%-60s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr added_count
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
close $added

set moved 0
set removed 0
dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match FILLER_* $name]} {
            puts "ECO: removed $name"
            incr removed
        }
        continue
    }
    if {[list [[$inst getMaster] getName] [$inst getLocation]] ne $entry} {
        puts "ECO: moved or resized $name"
        incr moved
    }
}
puts "ECO: $added_count cells added, $removed removed, $moved moved or resized"

save_stage 1_patch

# ==================================================================
# Routing
# ==================================================================

# A net loses its wires when it gains or loses a pin, so the router
# takes it up again while every other net keeps its wires.
set rerouted 0
set routed_list [open [file join $results_dir eco_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
    puts $routed_list $name
}
close $routed_list
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route"

global_route -end_incremental \
    -congestion_report_file [file join $reports 2_route_congestion.rpt]
repair_antennas -iterations 5 -ratio_margin 30
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    $top_signal_layer \
    -output_drc           [file join $reports 2_route_drc.rpt] \
    {*}[run_hook detailed_route_args]

require_clean_route 2_route [file join $reports 2_route_drc.rpt]
check_antennas

save_stage 2_route
