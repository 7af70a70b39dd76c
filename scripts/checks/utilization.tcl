# ------------------------------------------------------------------
# utilization.tcl   Start and final utilization of the core
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# The placed database also holds the buffers of electrical repair,
# about one point, so the band reaches two points above the target.
set check       utilization
set target      [expr {100.0 * $target_utilization}]
set lowest      [expr {$target - 1.0}]
set highest     [expr {$target + 2.0}]

set start_def [input_file $check CHECK_START_DEF "placed layout"]
set final_def [input_file $check CHECK_DEF "final layout"]

# ==================================================================
# Measure
# ==================================================================

# Standard cells and macros over the core, as the outline was sized.
# Taps, filler and decap are left out.
proc measure {check path} {
    read_design $check $path
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set cell_area  0.0
    set macro_area 0.0
    set left_out   0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} ||
                  [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr left_out
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    set core      [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0 || $cell_area <= 0} {
        check_fail $check "$path has no core or no cells"
    }
    set result [list \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
        $cell_area $macro_area $core_area $left_out]

    odb::dbChip_destroy [[ord::get_db] getChip]
    return $result
}

set start [measure $check $start_def]
set final [measure $check $final_def]

# ==================================================================
# Report
# ==================================================================

puts ""
puts [format "%-7s  %10s  %10s  %10s  %8s  %11s  %s" \
    layout "cells um2" "macros um2" "core um2" "left out" utilization file]
foreach {label path values} [list start $start_def $start final $final_def $final] {
    lassign $values utilization cell_area macro_area core_area left_out
    puts [format "%-7s  %10.1f  %10.1f  %10.1f  %8d  %10.2f%%  %s" \
        $label $cell_area $macro_area $core_area $left_out $utilization $path]
    set figure($label) $utilization
}
puts ""

if {$figure(start) < $lowest || $figure(start) > $highest} {
    check_fail $check [format "start utilization %.2f%% is outside %.0f%% to %.0f%% (target %.0f%%)" \
        $figure(start) $lowest $highest $target]
}
check_pass $check [format "start %.2f%% (target %.0f%%, %.0f%% to %.0f%%), final %.2f%%" \
    $figure(start) $target $lowest $highest $figure(final)]
