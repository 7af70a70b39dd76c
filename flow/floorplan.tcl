# ------------------------------------------------------------------
# floorplan.tcl   DMAP outline, SRAM placement, pins and taps
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_timing_libraries
read_verilog $netlist_file
link_design $design_name
apply_constraints 0
run_hook after_open

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Outline
# ==================================================================

# Cell area as it stands after the scan swap
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight]}]

set cell_area  0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macro_area $area
    } elseif {[regexp $flop_pattern [$master getName]]} {
        incr cell_area $scan_area
    } else {
        incr cell_area $area
    }
}
set needed_area [expr {double($cell_area + $macro_area) / $target_utilization}]

# The derived outline keeps 1.2:1 exactly; the core width takes up the
# rounding of the height.
set height_step [expr {round($core_height_step * $dbu)}]
set width_step  [expr {round($core_width_step * $dbu)}]
set margin_y    [expr {round($core_margin_y * $dbu)}]
set margin_min  [expr {round($core_margin_x_min * $dbu)}]

set steps [expr {int(sqrt($needed_area / $die_aspect_ratio) / $height_step)}]
while 1 {
    set derived_height [expr {$steps * $height_step}]
    set derived_width  [expr {$width_step * round($needed_area / $derived_height / $width_step)}]
    set derived_die    [expr {round($die_aspect_ratio * ($derived_height + 2 * $margin_y))}]
    if {($derived_die - $derived_width) / 2 >= $margin_min} {
        break
    }
    incr steps
}

# Frozen outline
lassign $die_area  die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
set die_width   [expr {round(($die_x1 - $die_x0) * $dbu)}]
set die_height  [expr {round(($die_y1 - $die_y0) * $dbu)}]
set margin_x    [expr {round($core_x0 * $dbu)}]
set margin_y    [expr {round($core_y0 * $dbu)}]
set core_width  [expr {round(($core_x1 - $core_x0) * $dbu)}]
set core_height [expr {round(($core_y1 - $core_y0) * $dbu)}]

initialize_floorplan \
    -die_area  $die_area \
    -core_area $core_area \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook after_tracks

puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um (frozen)" \
    $die_x1 $die_y1 [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "Floorplan: cell area at %.0f %% would give a core of %.3f x %.3f um" \
    [expr {100 * $target_utilization}] \
    [expr {double($derived_width) / $dbu}] [expr {double($derived_height) / $dbu}]]
puts [format "Floorplan: cells %.1f um2 (flops as %s), macros %.1f um2, utilization %.2f %%" \
    [expr {double($cell_area) / $dbu / $dbu}] $scan_cell \
    [expr {double($macro_area) / $dbu / $dbu}] \
    [expr {100.0 * ($cell_area + $macro_area) / (double($core_width) * $core_height)}]]

# ==================================================================
# Reset bypass
# ==================================================================

# The test-mode selects of the reset synchronizers stay as written, so
# that repair never folds the raw reset ports into the functional resets.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_bypass_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ==================================================================
# Tie cells
# ==================================================================

foreach tie_pin [list $tie_low_pin $tie_high_pin] {
    set lib_pins [get_lib_pins -quiet */$tie_pin]
    if {[llength $lib_pins] > 0} {
        repair_tie_fanout -separation 0.5 [lindex $lib_pins 0]
    }
}

# ==================================================================
# SRAM macros
# ==================================================================

# A column's west edge, snapped to the site grid
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set macros [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}

foreach {role pattern column edge} $macro_plan {
    set found [list]
    foreach inst $macros {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "Macro $role: pattern '$pattern' matches [llength $found] SRAMs"
    }
    set inst   [lindex $found 0]
    set master [$inst getMaster]

    set x [expr {$margin_x + round(($macro_first_column + $column * $macro_column_pitch) * $dbu)}]
    set x [expr {$site_width * round(double($x) / $site_width)}]

    # The pins lie in a strip of pin_strip at the east edge. An M5 track
    # through that strip invites a via on every pin at the minimum pitch,
    # which left 470 spacing faults at one column, so the column moves
    # east by sites until the nearest M5 track lies clear of the strip.
    set m5       [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set m5_start [lindex [$m5 getGridPatternX 0] 0]
    set m5_pitch [lindex [$m5 getGridPatternX 0] 2]
    set strip    [expr {round($macro_pin_strip * $dbu)}]
    while {1} {
        set edge_x [expr {$x + [$master getWidth]}]
        set offset [expr {($edge_x - $m5_start) % $m5_pitch}]
        if {$offset > $strip} {
            break
        }
        incr x $site_width
    }
    if {$edge eq "north"} {
        set y [expr {$margin_y + $core_height - [$master getHeight]}]
    } else {
        set y $margin_y
    }

    place_macro -macro_name [$inst getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation MY
    $inst setPlacementStatus FIRM
    puts [format "Macro %-10s %-48s at (%.3f, %.3f) %s" $role [$inst getName] \
        [expr {double([lindex [$inst getLocation] 0]) / $dbu}] \
        [expr {double([lindex [$inst getLocation] 1]) / $dbu}] [$inst getOrient]]
}

# ==================================================================
# Taps
# ==================================================================

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ==================================================================
# Pin-side keep-out
# ==================================================================

# Each SRAM has 203 pins at the minimum M4 pitch on its east edge. The
# router staggers their vias to M5 over the first microns east of the
# macro, so cells are kept out of a wider strip there than the halo.
# It starts behind the end caps that the halo leaves at the row ends.
foreach inst $macros {
    set box [$inst getBBox]
    set x0  [$box xMax]
    set x1  [expr {[$box xMax] + round($macro_pin_keepout * $dbu)}]
    set y0  [expr {[$box yMin] - round($macro_halo * $dbu)}]
    set y1  [expr {[$box yMax] + round($macro_halo * $dbu)}]
    foreach cap [$block getInsts] {
        set cap_box [$cap getBBox]
        if {[$cap isFixed] && $cap ne $inst &&
            [$cap_box xMin] < $x1 && [$cap_box xMax] > $x0 &&
            [$cap_box yMin] < $y1 && [$cap_box yMax] > $y0} {
            set x0 [expr {max($x0, [$cap_box xMax])}]
        }
    }
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ==================================================================
# Pins
# ==================================================================

proc layer_track {layer_name coordinate horizontal} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$horizontal} {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set pitch  [lindex [$grid getGridPatternY 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set pitch  [lindex [$grid getGridPatternX 0] 2]
    }
    return [expr {$origin + $pitch * round(double($coordinate - $origin) / $pitch)}]
}

# Spreads ports evenly over one stretch of an edge, alternating layers.
proc place_edge_pins {edge layers ports from to} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0}]
    set depth [expr {$::pin_depth}]
    set i 0
    foreach port $ports {
        set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
        set layer      [[ord::get_db_tech] findLayer $layer_name]
        set width      [expr {double([$layer getWidth]) / $dbu}]
        set position   [expr {round($from + $i * $step)}]
        switch $edge {
            west {
                set y [layer_track $layer_name $position 1]
                place_pin -pin_name $port -layer $layer_name -force_to_die_boundary \
                    -location [list [expr {$depth / 2}] [expr {double($y) / $dbu}]] \
                    -pin_size [list $depth $width]
            }
            east {
                set y [layer_track $layer_name $position 1]
                place_pin -pin_name $port -layer $layer_name -force_to_die_boundary \
                    -location [list [expr {double([$die xMax]) / $dbu - $depth / 2}] [expr {double($y) / $dbu}]] \
                    -pin_size [list $depth $width]
            }
            south {
                set x [layer_track $layer_name $position 0]
                place_pin -pin_name $port -layer $layer_name -force_to_die_boundary \
                    -location [list [expr {double($x) / $dbu}] [expr {$depth / 2}]] \
                    -pin_size [list $width $depth]
            }
        }
        incr i
    }
}

# Lane 0 bits, the qualifier, then lane 1 bits, from north to south
proc lane_order {ports} {
    set singles {}
    set low     {}
    set high    {}
    foreach port $ports {
        if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
            set lane_width [dict get $::lane_bits $bus]
            if {$bit < $lane_width} {
                lappend low [list $bit $port]
            } else {
                lappend high [list $bit $port]
            }
        } else {
            lappend singles $port
        }
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $low] {
        lappend ordered [lindex $entry 1]
    }
    lappend ordered {*}$singles
    foreach entry [lsort -integer -index 0 $high] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

proc expand_ports {patterns available} {
    set ports {}
    foreach pattern $patterns {
        set matched {}
        foreach port $available {
            if {$port eq $pattern || [string match $pattern $port]} {
                lappend matched $port
            }
        }
        foreach port [lsort -dictionary $matched] {
            if {[lsearch -exact $ports $port] < 0} {
                lappend ports $port
            }
        }
    }
    return $ports
}

set all_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    lappend all_ports [$bterm getName]
}

set keepout   [expr {round($pin_corner_keepout * $dbu)}]
set remaining $all_ports
foreach {edge layers patterns} $pin_plan {
    set ports [expand_ports $patterns $remaining]
    foreach port $ports {
        set remaining [lsearch -all -inline -not -exact $remaining $port]
    }
    switch $edge {
        west -
        east {
            set ports [lane_order $ports]
            place_edge_pins $edge $layers [lreverse $ports] $keepout [expr {$die_height - $keepout}]
        }
        south {
            set centre    [expr {$die_width / 2}]
            set clearance [expr {round($clock_pin_clearance * $dbu)}]
            place_edge_pins south [lrange $layers 0 0] [list $main_clock_port] $centre $centre

            set west_ports [expand_ports $south_west_ports $ports]
            set east_ports [expand_ports $south_east_ports $ports]
            foreach port $ports {
                if {$port ne $main_clock_port && $port ni $west_ports && $port ni $east_ports} {
                    puts "Pins: $port has no place in the south order, put east"
                    lappend east_ports $port
                }
            }
            place_edge_pins south $layers $west_ports $keepout [expr {$centre - $clearance}]
            place_edge_pins south $layers $east_ports [expr {$centre + $clearance}] [expr {$die_width - $keepout}]
        }
    }
}

report_stage 1_floorplan
save_stage 1_floorplan
