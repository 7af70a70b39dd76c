# ------------------------------------------------------------------
# check_floorplan.tcl   DMAP floorplan, pin and scan targets
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

# The start is taken after register cloning, which the layout does in
# place of synthesis, so that the clones count as they did when synthesis
# made them and the outline was sized. The floorplan's own figure is
# printed beside it.
set floorplan_def [file join $results_dir 1_floorplan.def]
set start_def     [file join $results_dir 4_clone.def]
set placed_def    [file join $results_dir 4_place.def]
if {[info exists ::env(FLOORPLAN_DEF)]} {
    set floorplan_def $::env(FLOORPLAN_DEF)
}
if {[info exists ::env(START_DEF)]} {
    set start_def $::env(START_DEF)
}
if {[info exists ::env(PLACED_DEF)]} {
    set placed_def $::env(PLACED_DEF)
}

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef

# ==================================================================
# Utilization at the start
# ==================================================================

# Cell area with every flop at the scan flop's area, over the core
proc start_utilization {def} {
    read_def $def
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $::scan_cell]
    set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight]}]

    set used 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        if {[regexp $::flop_pattern [$master getName]]} {
            incr used $scan_area
        } else {
            incr used [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
    odb::dbChip_destroy [[ord::get_db] getChip]
    return $utilization
}

puts [format "Utilization at the floorplan: %.2f %%" [start_utilization $floorplan_def]]
set utilization [start_utilization $start_def]
puts [format "Utilization at the start, after register cloning: %.2f %%" $utilization]
if {abs($utilization - 100.0 * $target_utilization) > 1.0} {
    fail [format "utilization at the start is %.2f %%, not %.0f %% within 1 point" \
        $utilization [expr {100.0 * $target_utilization}]]
}

# ==================================================================
# Outline
# ==================================================================

read_def $placed_def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "Die %.3f x %.3f um, aspect ratio %.4f" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio]
if {abs($ratio - $die_aspect_ratio) > 0.005} {
    fail [format "die aspect ratio is %.4f, not %.1f" $ratio $die_aspect_ratio]
}

# The outline is frozen in the settings, to the database unit
foreach {label box setting} [list die $die $die_area core $core $core_area] {
    set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        { format %.3f [expr {double($value) / $dbu}] }]
    set wanted [lmap value $setting { format %.3f $value }]
    if {$placed ne $wanted} {
        fail "$label is ($placed), not ($wanted) as set"
    }
}

# ==================================================================
# Macros
# ==================================================================

set halo     [expr {round($macro_halo * $dbu)}]
set m4_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_start [lindex [$m4_grid getGridPatternY 0] 0]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]
set boxes    {}

foreach {role pattern column edge} $macro_plan {
    set inst "NULL"
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] isBlock] && [regexp $pattern [$candidate getName]]} {
            set inst $candidate
        }
    }
    if {$inst eq "NULL"} {
        fail "macro $role ($pattern) not found"
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    if {[$inst getOrient] ne "MY"} {
        fail "$name is [$inst getOrient], not upright and mirrored (MY)"
    }
    if {$edge eq "north" && [$box yMax] != [$core yMax]} {
        fail "$name is not flush with the north core edge"
    }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} {
        fail "$name is not flush with the south core edge"
    }

    set macro_centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_box        [[$inst findITerm rclk] getBBox]
    set pin_centre_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_centre_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_centre_x <= $macro_centre_x} {
        fail "$name has its pins on the west, not facing east"
    }
    if {($pin_centre_y - $m4_start) % $m4_pitch != 0} {
        fail "$name has its pins off the M4 tracks"
    }

    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
            [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
            fail "$name lacks its halo: row [$row getName] reaches into it"
            break
        }
    }
}

# Channels between macros that face each other across x
foreach first $boxes {
    foreach second $boxes {
        lassign $first  name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {$name_a eq $name_b || $bx0 < $ax1 || $by1 <= $ay0 || $by0 >= $ay1} {
            continue
        }
        set gap [expr {double($bx0 - $ax1) / $dbu}]
        if {$gap < 10.0} {
            fail [format "channel of %.2f um between %s and %s" $gap $name_a $name_b]
        }
    }
}

# ==================================================================
# Pins
# ==================================================================

proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

proc pin_layer {bterm} {
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
        }
    }
    return $layer
}

set checked {}
foreach {edge layers patterns} $pin_plan {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name in $checked} {
            continue
        }
        set match 0
        foreach pattern $patterns {
            if {$name eq $pattern || [string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        lappend checked $name
        if {[pin_edge $bterm] ne $edge} {
            fail "pin $name is on the [pin_edge $bterm] edge, not $edge"
        }
        if {[pin_layer $bterm] ni $layers} {
            fail "pin $name is on [pin_layer $bterm], not on [join $layers { or }]"
        }
    }
}

set clock_box [[$block findBTerm $main_clock_port] getBBox]
set clock_x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
if {abs($clock_x - ([$die xMin] + [$die xMax]) / 2.0) > $dbu} {
    fail [format "%s is %.2f um off the south centre" $main_clock_port \
        [expr {abs($clock_x - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]]
}

# LLR bits run from north to south by lane, dimension and bit
set previous_y ""
for {set bit 0} {$bit < 144} {incr bit} {
    set bterm [$block findBTerm "llr_data\[$bit\]"]
    if {$bterm eq "NULL"} {
        continue
    }
    set y [[$bterm getBBox] yMin]
    if {$previous_y ne "" && $y >= $previous_y} {
        fail "llr_data\[$bit\] is not south of llr_data\[[expr {$bit - 1}]\]"
        break
    }
    set previous_y $y
}

# ==================================================================
# Routing layers
# ==================================================================

set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} {
    fail "signal layers are set to $signal_layers, above $top_signal_layer"
}
foreach bterm [$block getBTerms] {
    set layer [pin_layer $bterm]
    if {$layer ne "" && [[ord::get_db_tech] findLayer $layer] ne "NULL" &&
        [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level &&
        [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        fail "pin [$bterm getName] is on $layer, above $top_signal_layer"
    }
}
set high_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            incr high_nets
            break
        }
    }
}
if {$high_nets > 0} {
    fail "$high_nets signal nets are routed above $top_signal_layer"
}

# ==================================================================
# Scan chains
# ==================================================================

set scan_master [[ord::get_db] findMaster $scan_cell]

# Next scan flop along a net, through buffers and inverters
proc next_scan_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [[$iterm getInst] getMaster] eq $::scan_master} {
            return [list [$iterm getInst] 0]
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            set output [[[$iterm getInst] getFirstOutput] getNet]
            set found  [next_scan_flop $output]
            if {[lindex $found 0] ne "NULL"} {
                set inverted [string match INV* [$master getName]]
                return [list [lindex $found 0] [expr {[lindex $found 1] + $inverted}]]
            }
        }
    }
    return [list NULL 0]
}

set chain_count [expr {$scan_chains_main + 1}]
set lengths     {}
set stitched    0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        fail "scan_in\[$chain\] does not exist"
        continue
    }
    set length 0
    set last   ""
    set found  [next_scan_flop [$bterm getNet]]
    set visited [dict create]
    while {[lindex $found 0] ne "NULL"} {
        set flop [lindex $found 0]
        if {[dict exists $visited [$flop getName]]} {
            fail "scan chain $chain loops at [$flop getName]"
            break
        }
        dict set visited [$flop getName] 1
        incr length
        set last [$flop getName]
        set found [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    if {$length > 0} {
        incr stitched
    }
    lappend lengths $length
    if {$last ne "" && [regexp $sync_first_pattern $last]} {
        fail "scan chain $chain ends on the synchronizer stage $last"
    }
}

if {$stitched == 0} {
    puts "Scan chains are not stitched yet; chains not checked"
} else {
    set main_lengths [lrange $lengths 0 [expr {$scan_chains_main - 1}]]
    set shortest [tcl::mathfunc::min {*}$main_lengths]
    set longest  [tcl::mathfunc::max {*}$main_lengths]
    puts "Scan chain lengths: $lengths"
    if {$stitched != $chain_count} {
        fail "$stitched scan chains found, not $chain_count"
    }
    if {$longest - $shortest > 1} {
        fail "scan chains 0 to [expr {$scan_chains_main - 1}] run from $shortest to $longest flops"
    }
    foreach inst [$block getInsts] {
        if {[regexp $reset_sync_pattern [$inst getName]] && [$inst getMaster] eq $scan_master} {
            fail "reset synchronizer flop [$inst getName] is a scan flop"
        }
    }
}

# ==================================================================
# Verdict
# ==================================================================

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
exit 0
