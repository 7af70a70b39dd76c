# ------------------------------------------------------------------
# cts.tcl   Clock trees and timing repair of the low-power grade
# ------------------------------------------------------------------

# The shared clock tree stage with one change: the SRAM port clocks that
# the RTL gates stay behind their own gates. Each such gate is taken off
# the tree with its macro pin, like the SRAM pins of the shared stage,
# and is then placed beside that pin, clocked from the input of the
# nearest leaf buffer, and joined to the pin through a buffer of its own.
# The ungated ports (look-ahead and history) join the register tree as
# in the shared stage.

source [file join [file dirname [info script]] .. setup.tcl]

open_stage 4_place 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# SRAM clock pins and their gates off the tree
# ==================================================================

# Left on, the SRAMs would get a macro tree of their own, clocked well
# ahead of the flops around them. A pin that a gate of the RTL drives
# keeps that gate, which leaves the tree with it.
set srams        {}
set gated_pins   [dict create]
set sram_gates   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    lappend srams $inst
    foreach pin {rclk wclk} {
        set iterm  [$inst findITerm $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [regexp $sram_gate_pattern [[$driver getInst] getName]]} {
            set gate [$driver getInst]
            dict set gated_pins "[$inst getName] $pin" $gate
            lappend sram_gates $gate
            [$gate findITerm CLK] disconnect
        }
        $iterm disconnect
    }
}
if {[llength $sram_gates] != $sram_gate_count} {
    error "Clock: [llength $sram_gates] SRAM clock pins behind their own gate, expected $sram_gate_count"
}
foreach gate $sram_gates {
    puts "Clock: [$gate getName] taken off the tree with its SRAM pin"
}

# ==================================================================
# Trees
# ==================================================================

# Built from the ports, so that the top level runs from the south
# centre pin to the sink centroid and the gated branches are balanced
# against the free ones.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    {*}[run_hook clock_tree_args]

# ==================================================================
# Small gated nets
# ==================================================================

# The builder may leave a net of a few registers as it is, and an
# untreed clock net fails sign-off, so each such net gets one buffer.
set small_gated 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    if {[lsearch -exact $sram_gates [$driver getInst]] >= 0} {
        continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} {
        continue
    }
    set name [$net getName]
    insert_buffer -net [get_nets $name] -buffer_cell $small_tree_buffer \
        -buffer_name clkbuf_small_$small_gated -net_name clknet_small_$small_gated
    puts "Clock: $name buffered, [expr {[llength [$net getITerms]] - 1}] loads"
    incr small_gated
}
if {$small_gated > 0} {
    detailed_placement
}

# ==================================================================
# SRAM clock pins on the register tree
# ==================================================================

# A leaf qualifies when buffers alone lead back from it to the clk
# port, so that the SRAM is clocked with the ungated flops near it.
proc ungated_leaf {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $::main_clock_port} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set leaf_buffers {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp $flop_pattern [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers > 0 && [ungated_leaf $net]} {
        lappend leaf_buffers [$driver getInst]
    }
}

# An ungated SRAM gets a buffer of its own at its clock pins, driven
# from the input of the nearest leaf buffer, so that it sits at the depth
# of the leaves (both pins, 50 fF, would slow a leaf by some 80 ps at SS).
# A gated pin takes its gate from that net instead: the gate is placed
# beside the pin, and a buffer beside the gate drives the pin alone.
set sram_index 0
foreach inst $srams {
    set inst_name [$inst getName]
    set pin_box [[$inst findITerm rclk] getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set leaf    $buffer
        }
    }
    set parent [[$leaf findITerm A] getNet]

    if {![dict exists $gated_pins "$inst_name rclk"] && ![dict exists $gated_pins "$inst_name wclk"]} {
        foreach pin {rclk wclk} {
            [$inst findITerm $pin] connect $parent
        }
        set load_pins [get_pins [list $inst_name/rclk $inst_name/wclk]]
        set location  [list [expr {double($pin_x) / $dbu + $macro_halo}] [expr {double($pin_y) / $dbu}]]
        insert_buffer -load_pins $load_pins -buffer_cell $sram_clock_buffer -location $location \
            -buffer_name clkbuf_sram_$sram_index -net_name clknet_sram_$sram_index
        puts [format "Clock: %s from %s, beside %s (%.1f um)" $inst_name [$parent getName] \
            [$leaf getName] [expr {double($nearest) / $dbu}]]
        incr sram_index
        continue
    }

    foreach pin {rclk wclk} {
        if {![dict exists $gated_pins "$inst_name $pin"]} {
            error "Clock: $inst_name/$pin is ungated beside a gated pin"
        }
        set gate   [dict get $gated_pins "$inst_name $pin"]
        set box    [[$inst findITerm $pin] getBBox]
        set gate_x [expr {([$box xMin] + [$box xMax]) / 2 + round(($macro_halo + $sram_gate_offset) * $dbu)}]
        set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $parent
        [$inst findITerm $pin] connect [[$gate findITerm GCLK] getNet]
        set location [list [expr {double($pin_x) / $dbu + $macro_halo}] [expr {double($gate_y) / $dbu}]]
        insert_buffer -load_pins [get_pins $inst_name/$pin] -buffer_cell $sram_gate_buffer \
            -location $location \
            -buffer_name clkbuf_sram_${sram_index}_$pin -net_name clknet_sram_${sram_index}_$pin
        puts [format "Clock: %s/%s behind %s from %s, beside %s (%.1f um)" $inst_name $pin \
            [$gate getName] [$parent getName] [$leaf getName] [expr {double($nearest) / $dbu}]]
    }
    incr sram_index
}
detailed_placement

# ==================================================================
# Timing repair
# ==================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
apply_constraints 1
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 5_cts
save_stage 5_cts
