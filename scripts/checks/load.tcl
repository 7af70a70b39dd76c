# ------------------------------------------------------------------
# load.tcl   Shared loading steps of the layout checks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set flop_masters      {^(DFF|SDF)}
set repeater_masters  {^(BUF|HB[0-9]|INV|CKINV)}
set clock_gate_master {^ICG}
set synchronizers     {(^|\.)u_\w*sync\w*\.}

# ==================================================================
# Verdicts
# ==================================================================

proc check_fail {check message} {
    puts "$check: FAIL $message"
    exit 1
}

proc check_pass {check message} {
    puts "$check: PASS $message"
}

proc input_file {check variable description} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        check_fail $check "no $description given in $variable"
    }
    set path $::env($variable)
    if {![file isfile $path] || [file size $path] == 0} {
        check_fail $check "$description $path is missing or empty"
    }
    return $path
}

# Database names keep the escapes of the netlist (u_lane_gen\[0\]).
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# ==================================================================
# Design
# ==================================================================

# A second layout in one session reuses the LEFs, once the first
# chip is destroyed.
proc read_design {check path} {
    if {![info exists ::lefs_read]} {
        read_lef $::tech_lef
        foreach lef $::cell_lefs {
            read_lef $lef
        }
        read_lef $::macro_lef
        set ::lefs_read 1
    }
    switch -- [file extension $path] {
        .def {
            read_def $path
        }
        .v {
            # Cells without timing views are expected here
            suppress_message ORD 2011
            read_verilog $path
            link_design $::design_name
        }
        default {
            check_fail $check "$path is neither a DEF nor a Verilog netlist"
        }
    }
    if {[ord::get_db_block] eq "NULL"} {
        check_fail $check "no design read from $path"
    }
}

# ==================================================================
# Timing
# ==================================================================

# Parasitics come from a SPEF. Where the variable holds 'estimate' they
# are estimated from placement, for a layout that is not routed yet.
proc read_timing {check corner} {
    set def  [input_file $check CHECK_DEF "layout"]
    set sdc  [input_file $check CHECK_SDC "constraints"]
    set spef estimate
    if {![info exists ::env(CHECK_PARASITICS)] || $::env(CHECK_PARASITICS) ne "estimate"} {
        set spef [input_file $check CHECK_PARASITICS "parasitics"]
    }

    if {![dict exists $::liberty_files $corner]} {
        check_fail $check "no libraries for corner $corner"
    }
    foreach file [dict get $::liberty_files $corner] {
        read_liberty $file
    }
    read_design $check $def

    if {$spef eq "estimate"} {
        source $::platform_dir/setRC.tcl
        set_wire_rc -clock -layer $::clock_wire_layer
        estimate_parasitics -placement
        puts "$check: parasitics estimated from placement, so every figure is an estimate"
    } else {
        read_spef_file $check $spef
    }
    check_annotation $check

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "$check: corner $corner, layout $def, constraints $sdc"
    return $spef
}

# A layout whose names hold a slash gets a SPEF with another divider,
# and the reader must be told.
proc read_spef_file {check spef} {
    set divider ""
    set channel [open $spef r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
            break
        }
    }
    close $channel
    if {$divider eq ""} {
        check_fail $check "$spef has no *DIVIDER line in its header"
    }

    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    puts "$check: parasitics from $spef"
}

# Drivers without parasitics pass only where their net loads nothing,
# as with the unused carry outputs of full adders.
proc check_annotation {check} {
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
        check_fail $check "parasitic annotation report not understood"
    }
    set block   [ord::get_db_block]
    set missing {}
    foreach line [split $report \n] {
        if {[string match Found* $line] || [string trim $line] eq ""} {
            continue
        }
        set driver [string trim $line]
        if {[regexp {^(.+)/([^/]+)$} $driver -> inst_name term_name]} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
                check_fail $check "driver $driver of the annotation report not found"
            }
            set net [[$inst findITerm $term_name] getNet]
        } else {
            set bterm [$block findBTerm $driver]
            if {$bterm eq "NULL"} {
                check_fail $check "driver $driver of the annotation report not found"
            }
            set net [$bterm getNet]
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $driver
        }
    }
    if {[llength $missing] > 0} {
        check_fail $check "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
    }
    puts "$check: every loaded net has parasitics ($listed drivers without load left out)"
}
