# ------------------------------------------------------------------
# fanout.tcl   Sinks of every datapath register
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set check       fanout
set sink_limit  24
set worst_shown 40

set netlist [input_file $check CHECK_NETLIST "final netlist"]
read_design $check $netlist
set block [ord::get_db_block]

# ==================================================================
# Sinks
# ==================================================================

# Counts input pins from the net on through buffers and inverters, so
# a register that was cloned in name only still shows its load. Scan
# inputs load nothing in operation and are left out.
proc count_sinks {net} {
    set sinks   0
    set pending [list $net]
    set seen    [dict create]
    while {[llength $pending] > 0} {
        set net     [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr sinks
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $::repeater_masters $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp $::flop_masters $master] && [[$iterm getMTerm] getName] eq "SI"} {
                continue
            } else {
                incr sinks
            }
        }
    }
    return $sinks
}

# ==================================================================
# Registers
# ==================================================================

set results      {}
set synchronized 0
foreach inst [$block getInsts] {
    if {![regexp $flop_masters [[$inst getMaster] getName]]} {
        continue
    }
    set name [plain_name $inst]
    if {[regexp $synchronizers $name]} {
        incr synchronized
        continue
    }
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr sinks [count_sinks [$iterm getNet]]
        }
    }
    lappend results [list $sinks $name [[$inst getMaster] getName]]
}

if {[llength $results] == 0} {
    check_fail $check "no register found in $netlist"
}

# ==================================================================
# Report
# ==================================================================

set results [lsort -integer -decreasing -index 0 $results]
set over    0
foreach entry $results {
    if {[lindex $entry 0] > $sink_limit} {
        incr over
    }
}

puts "$check: [llength $results] registers of $netlist, counted through buffers and inverters"
puts "$check: $synchronized synchronizer flops and every clock gate excluded, scan inputs (SI) not counted as sinks"
puts ""
puts [format "%6s  %-28s  %s" sinks cell register]
foreach entry [lrange $results 0 [expr {$worst_shown - 1}]] {
    lassign $entry sinks name master
    puts [format "%6d  %-28s  %s" $sinks $master $name]
}
puts ""

set worst [lindex $results 0 0]
if {$over > 0} {
    check_fail $check "$over registers drive more than $sink_limit sinks, worst $worst"
}
check_pass $check "worst register drives $worst sinks, limit $sink_limit"
