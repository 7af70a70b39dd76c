# ------------------------------------------------------------------
# clocks.tcl   Insertion delay, skew and port register arrival
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set check     clocks
set offset_ps 30.0
set clocks    {clk cfg_clk}

# port        direction
set port_plan {
    sym_*       input
    cfg_req     input
    cfg_write   input
    cfg_addr*   input
    cfg_wdata*  input
    llr_*       output
    cfg_ack     output
    cfg_rdata*  output
}

if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) eq ""} {
    check_fail $check "no corner given in CHECK_CORNER"
}
set corner $::env(CHECK_CORNER)
read_timing $check $corner
set block [ord::get_db_block]

# ==================================================================
# Port registers
# ==================================================================

# Follows a port through logic to the first flops. Clock gates and
# macros end the search without counting.
proc port_registers {net direction} {
    set found   {}
    set pending [list $net]
    set seen    [dict create]
    while {[llength $pending] > 0} {
        set net     [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp $::flop_masters [$master getName]]} {
                if {[[$iterm getMTerm] getName] ni {CLK SE SI}} {
                    lappend found [plain_name $inst]
                }
                continue
            }
            if {[$master isBlock] || [regexp $::clock_gate_master [$master getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                set wanted [expr {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$wanted && [$other getNet] ne "NULL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return $found
}

set port_registers [dict create]
foreach {pattern direction} $port_plan {
    set matched 0
    foreach bterm [$block getBTerms] {
        set port [string map {\\ {}} [$bterm getName]]
        if {![string match $pattern $port] || [$bterm getNet] eq "NULL"} {
            continue
        }
        incr matched
        foreach name [port_registers [$bterm getNet] $direction] {
            dict set port_registers $name $port
        }
    }
    if {$matched == 0} {
        check_fail $check "no port matches $pattern"
    }
}

# ==================================================================
# Arrivals
# ==================================================================

# The latency of a register is the mean of the early and late arrival
# of the rising edge at its clock pin, as OCV spreads the two.
set rows     {}
set failures {}
foreach clock $clocks {
    set latency [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {![regexp $flop_masters $cell]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e6} {
            check_fail $check "no clock arrival at [get_full_name $pin]"
        }
        set name [string map {\\ {}} [get_full_name [$pin instance]]]
        dict set latency $name [expr {($early + $late) / 2.0}]
    }
    if {[dict size $latency] == 0} {
        check_fail $check "no register on $clock"
    }

    set values [dict values $latency]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]

    set ports    0
    set offset   0.0
    set farthest ""
    dict for {name port} $port_registers {
        if {![dict exists $latency $name]} {
            continue
        }
        incr ports
        set gap [expr {[dict get $latency $name] - $mean}]
        if {$farthest eq "" || abs($gap) > abs($offset)} {
            set offset   $gap
            set farthest "$name ($port)"
        }
    }
    if {$ports == 0} {
        check_fail $check "no port register found on $clock"
    }

    lappend rows [list $clock [dict size $latency] $low $mean $high [expr {$high - $low}] $ports $offset $farthest]
    if {abs($offset) > $offset_ps} {
        lappend failures [format "%s port register %s is %+.1f ps from the mean" $clock $farthest $offset]
    }
}

# ==================================================================
# Report
# ==================================================================

set label [string toupper $corner]
puts ""
puts [format "%-6s  %-8s  %9s  %7s  %7s  %7s  %7s  %9s  %9s  %s" \
    corner clock registers "min ps" "mean ps" "max ps" "skew ps" "port regs" "offset ps" "farthest port register"]
foreach row $rows {
    lassign $row clock count low mean high skew ports offset farthest
    puts [format "%-6s  %-8s  %9d  %7.1f  %7.1f  %7.1f  %7.1f  %9d  %+9.1f  %s" \
        $label $clock $count $low $mean $high $skew $ports $offset $farthest]
}
puts ""

if {[llength $failures] > 0} {
    check_fail $check "[join $failures {; }], limit $offset_ps ps"
}
check_pass $check "$label port registers within $offset_ps ps of the mean arrival"
