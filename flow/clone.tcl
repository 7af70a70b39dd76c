# ------------------------------------------------------------------
# clone.tcl   DMAP register cloning from placed timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]

open_stage 4_global 0

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set sync_names  {(^|\.)u_\w*sync\w*\.}

# Registers that a block's settings keep from cloning, as glob patterns
# on the netlist's names. None by default.
if {![info exists clone_excluded]} {
    set clone_excluded {}
}
proc clone_excluded_name {name} {
    foreach pattern $::clone_excluded {
        if {[string match $pattern [string map {\\ ""} $name]]} {
            return 1
        }
    }
    return 0
}

estimate_parasitics -placement

# ==================================================================
# Fan-out trees
# ==================================================================

# Walks a register's output through buffers and inverters. Returns the
# repeaters passed and the leaves, each as {iterm parity x y}; parity
# counts the inverters on the way. Scan inputs are no load in operation
# and stay where the chain put them.
proc fanout_tree {net} {
    set repeaters {}
    set leaves    {}
    set ports     0
    set pending   [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending end] net parity
        set pending [lrange $pending 0 end-1]
        incr ports [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $::repeater_pattern $master]} {
                lappend repeaters $inst
                set next [expr {$parity ^ [regexp $::inverter_pattern $master]}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $next]
                    }
                }
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" &&
                      [$inst getMaster] eq $::scan_master} {
                continue
            } else {
                lassign [$inst getLocation] x y
                lappend leaves [list $iterm $parity $x $y]
            }
        }
    }
    return [list $repeaters $leaves $ports]
}

# Splits leaves into the given number of groups of near-equal size by
# halving along the longer side of their bounding box.
proc split_by_place {leaves groups} {
    if {$groups <= 1 || [llength $leaves] <= 1} {
        return [list $leaves]
    }
    set xs {}
    set ys {}
    foreach leaf $leaves {
        lappend xs [lindex $leaf 2]
        lappend ys [lindex $leaf 3]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 2 : 3}]
    set sorted [lsort -integer -index $index $leaves]

    set first  [expr {$groups / 2}]
    set cut    [expr {int(round(double([llength $sorted]) * $first / $groups))}]
    return [concat \
        [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_by_place [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

proc centroid {leaves} {
    set sx 0
    set sy 0
    foreach leaf $leaves {
        incr sx [lindex $leaf 2]
        incr sy [lindex $leaf 3]
    }
    set count [llength $leaves]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# The list gives names as the netlist writes them, without the escapes of
# the database.
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

# Clone names keep the register's own name with a suffix ahead of the
# cell-type tag that synthesis appends.
proc clone_name {name index} {
    if {[regexp {^(.*?)(\$_\w+)$} $name -> base tag]} {
        return "${base}_clone${index}${tag}"
    }
    return "${name}_clone${index}"
}

# ==================================================================
# Candidates
# ==================================================================

set candidates {}
set over_limit 0
set failing    0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $scan_master || [regexp $sync_names [$inst getName]]} {
        continue
    }
    if {[clone_excluded_name [$inst getName]]} {
        puts "Clone: [plain_name [$inst getName]] is excluded by the settings"
        continue
    }
    set output [$inst findITerm QN]
    set net    [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [fanout_tree $net] repeaters leaves ports
    set sinks [expr {[llength $leaves] + $ports}]
    if {$ports > 0 || $sinks <= $clone_failing_sinks} {
        continue
    }
    set pin [get_pins -quiet "[$inst getName]/QN"]
    if {[llength $pin] != 1} {
        error "Clone: no timing pin for [$inst getName]/QN"
    }
    set slack [get_property $pin slack_max]
    if {$sinks > $clone_sink_limit - $clone_sink_margin} {
        set groups [expr {($sinks + $clone_group_size - 1) / $clone_group_size}]
        incr over_limit
    } elseif {$slack < $clone_slack_margin} {
        set groups [expr {max(2, ($sinks + $clone_group_size - 1) / $clone_group_size)}]
        incr failing
    } else {
        continue
    }
    lappend candidates [list $inst $groups $sinks $slack]
}
puts "Clone: $over_limit registers over [expr {$clone_sink_limit - $clone_sink_margin}] sinks, $failing more on failing paths"

# ==================================================================
# Cloning
# ==================================================================

set pairs [open [file join $results_dir clones.txt] w]
puts $pairs [format "%-60s %-60s %6s %9s" clone register sinks slack]

set inverter_default [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set added 0
foreach candidate $candidates {
    lassign $candidate inst groups sinks slack
    set name    [$inst getName]
    set master  [$inst getMaster]
    set out_net [[$inst findITerm QN] getNet]
    lassign [fanout_tree $out_net] repeaters leaves ports

    # The repeater tree goes, since each group gets its own driver
    set inverter $inverter_default
    foreach repeater $repeaters {
        if {[regexp $inverter_pattern [[$repeater getMaster] getName]]} {
            set inverter [$repeater getMaster]
        }
    }
    foreach leaf $leaves {
        [lindex $leaf 0] disconnect
    }
    foreach repeater $repeaters {
        set dead {}
        foreach iterm [$repeater getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend dead [$iterm getNet]
            }
        }
        odb::dbInst_destroy $repeater
        foreach net $dead {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }

    # The register keeps the group nearest to it
    set parts [split_by_place $leaves $groups]
    lassign [$inst getLocation] rx ry
    set nearest 0
    set best    -1
    for {set g 0} {$g < [llength $parts]} {incr g} {
        lassign [centroid [lindex $parts $g]] cx cy
        set distance [expr {abs($cx - $rx) + abs($cy - $ry)}]
        if {$best < 0 || $distance < $best} {
            set best    $distance
            set nearest $g
        }
    }

    set index 0
    for {set g 0} {$g < [llength $parts]} {incr g} {
        set part [lindex $parts $g]
        lassign [centroid $part] cx cy
        if {$g == $nearest} {
            set driver $inst
            set net    $out_net
        } else {
            incr index
            set driver [odb::dbInst_create $block $master [clone_name $name $index]]
            foreach pin {CLK D SE} {
                [$driver findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$driver getName]_q"]
            [$driver findITerm QN] connect $net
            $driver setLocation $cx $cy
            $driver setPlacementStatus PLACED
            puts $pairs [format "%-60s %-60s %6d %9.1f" [plain_name [$driver getName]] \
                [plain_name $name] [llength $part] $slack]
            incr added
        }

        set inverted {}
        foreach leaf $part {
            if {[lindex $leaf 1]} {
                lappend inverted $leaf
            } else {
                [lindex $leaf 0] connect $net
            }
        }
        if {[llength $inverted] > 0} {
            set gate [odb::dbInst_create $block $inverter "[$driver getName]_inverter"]
            set gate_net [odb::dbNet_create $block "[$driver getName]_qb"]
            [$gate findITerm A] connect $net
            [$gate findITerm Y] connect $gate_net
            lassign [centroid $inverted] ix iy
            $gate setLocation $ix $iy
            $gate setPlacementStatus PLACED
            foreach leaf $inverted {
                [lindex $leaf 0] connect $gate_net
            }
        }
    }
}
close $pairs
puts "Clone: $added copies added for [llength $candidates] registers"

# ==================================================================
# Placement
# ==================================================================

# The trees that were taken out had been buffered and sized for timing,
# so placement goes on from the groups' centres to do that again.
global_placement -incremental -timing_driven -routability_driven -density $place_density \
    {*}[run_hook global_placement_args]

# ==================================================================
# Chains and legalization
# ==================================================================

# The copies join their domain's chains, which are ordered again by
# location so that their lengths stay within one flop.
stitch_scan_chains

estimate_parasitics -placement
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_clone
save_stage 4_clone
