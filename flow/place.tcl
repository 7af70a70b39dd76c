# ------------------------------------------------------------------
# place.tcl   DMAP port buffers, repair and legalization
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 4_clone 0

# ==================================================================
# Port buffers
# ==================================================================

# Every switching port gets a buffer of its own next to its pin. The
# tool's port buffering leaves out ports that reach a synchronizer
# directly, so those get one by hand. The clock ports take the root
# buffers of their trees, and scan_en its buffer tree. test_mode is held
# in every mode and keeps its case analysis visible at the reset muxes,
# which the crossing check of the reset relies on, so it stays direct.
buffer_ports -inputs -outputs

set block [ord::get_db_block]
set index 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getName] in $unbuffered_ports || $net eq "NULL" ||
        [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
            -buffer_name port_buffer_$index -net_name port_net_$index
        incr index
    }
}
puts "Ports: $index buffered by hand"

# ==================================================================
# Electrical repair
# ==================================================================

# This also builds the buffer tree of scan_en, which loads every flop.
estimate_parasitics -placement
repair_design {*}[run_hook repair_design_args]

# ==================================================================
# Legalization
# ==================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# ==================================================================
# Supplies
# ==================================================================

# Every cell and macro supply pin must reach the grid before routing.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place

# Netlist for the equivalence check, without the tap cells
write_verilog -remove_cells [list $tap_cell] [file join $results_dir 4_place.v]
