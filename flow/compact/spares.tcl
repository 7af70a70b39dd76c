# ------------------------------------------------------------------
# spares.tcl   Spare cell groups of the compact outline
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. setup.tcl]

open_stage 4_clone 0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ==================================================================
# Blocked areas
# ==================================================================

# The macros of each edge, from the first column's halo to the last
# column's pin keep-out, with the channels between them
set halo     [expr {round($macro_halo * $dbu)}]
set keepout  [expr {round($macro_pin_keepout * $dbu)}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set bands    [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set edge [expr {[$box yMin] + [$box yMax] > 2 * $centre_y ? "north" : "south"}]
    set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                   [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $halo}]]
    if {[dict exists $bands $edge]} {
        lassign [dict get $bands $edge] x0 y0 x1 y1
        lassign $area a0 b0 a1 b1
        set area [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                       [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
    dict set bands $edge $area
}

# A grid point in a band moves north or south, toward the core centre,
# to the first free row past the band, so that it lands in the gap
# between the north and south macros and never in a channel. Groups that
# meet there stand 1.08 um apart.
set taken {}
proc free_point {x y} {
    set clearance [expr {round($::spare_clearance * $::dbu)}]
    set step      [expr {round(1.08 * $::dbu)}]
    dict for {edge box} $::bands {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        if {$edge eq "north"} {
            set y [expr {$y0 - $clearance}]
            set step [expr {-$step}]
        } else {
            set y [expr {$y1 + $clearance}]
        }
        while {[lsearch -exact $::taken [list $x $y]] >= 0} {
            incr y $step
        }
        lappend ::taken [list $x $y]
    }
    return [list $x $y]
}

# ==================================================================
# Groups
# ==================================================================

# Members stand side by side on the grid point's row, and the placer
# legalizes them with the logic.
set tie_master [$db findMaster [lindex [split $tie_low_pin /] 0]]
set tie_pin    [lindex [split $tie_low_pin /] 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set groups     0
set cells      0
set report     [open [file join $results_dir spare_groups.txt] w]
puts $report [format "%-10s %10s %10s %7s" group x_um y_um cells]

for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns)}]
        set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows)}]
        lassign [free_point $x $y] x y
        set y [expr {[$core yMin] + $row_height * (($y - [$core yMin]) / $row_height)}]

        set group   [format "spare_g%02d" $groups]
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
        set tie_count [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
        for {set k 0} {$k < $tie_count} {incr k} {
            set tie [odb::dbInst_create $block $tie_master "${group}_tie$k"]
            set net [odb::dbNet_create $block "${group}_tie${k}_net"]
            [$tie findITerm $tie_pin] connect $net
            foreach iterm [lrange $inputs [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend members $tie
        }

        set width 0
        foreach inst $members {
            incr width [[$inst getMaster] getWidth]
        }
        set left [expr {$x - $width / 2}]
        foreach inst $members {
            $inst setLocation $left $y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            incr left [[$inst getMaster] getWidth]
        }
        puts $report [format "%-10s %10.3f %10.3f %7d" $group \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $members]]
        incr cells [llength $members]
        incr groups
    }
}
close $report
puts "Spares: $cells cells in $groups groups"

global_connect

save_stage 4_clone
