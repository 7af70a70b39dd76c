# ------------------------------------------------------------------
# sram_arrival.tcl   Clock arrival at the SRAM pins and their gates
# ------------------------------------------------------------------

source [file join [file dirname [info script]] checks load.tcl]

set check   sram_arrival
set corner  ss
read_timing $check $corner
report_wns > /dev/null

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# ==================================================================
# Flops
# ==================================================================

set total 0.0
set count 0
set latest 0.0
foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp $flop_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set value [arrival [get_full_name $pin]]
    if {$value <= 0} {
        continue
    }
    set total  [expr {$total + $value}]
    set latest [expr {max($latest, $value)}]
    incr count
}
puts [format "%-44s %8.1f ps mean, %.1f ps latest, %d flops" "flops" [expr {$total / $count}] $latest $count]

# ==================================================================
# SRAM gates and pins
# ==================================================================

set gates {}
foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {[regexp {\.g_gated\.u_[rw]clk_gate\.u_icg/CLK$} $name]} {
        lappend gates [string range $name 0 end-4]
    }
}
foreach gate [lsort $gates] {
    puts [format "%-44s %8.1f ps at CLK, %.1f ps at GCLK" $gate [arrival $gate/CLK] [arrival $gate/GCLK]]
}

set macros {}
foreach cell [get_cells -filter "ref_name == $macro_master"] {
    lappend macros [get_full_name $cell]
}
foreach macro [lsort $macros] {
    puts [format "%-44s %8.1f ps at rclk, %.1f ps at wclk" $macro [arrival $macro/rclk] [arrival $macro/wclk]]
}
