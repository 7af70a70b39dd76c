# ------------------------------------------------------------------
# balance.tcl   Worst setup slack of each LLR lane stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set check   balance
set band_ps 50.0
set lanes   {0 1}

# stage       edge   registers
set stages {
    product     t+135  {u_dim\.(product|level\d)\[}
    metric      t+136  {u_dim\.metric\d\[}
    minimum     t+137  {u_dim\.min_(one|zero)\d\[}
    difference  t+138  {u_dim\.delta\d\[}
    output      t+139  {u_lane\.(llr_data\[|valid_output\M)}
}

read_timing $check ss

# ==================================================================
# Endpoints
# ==================================================================

# Only the D pin of each stage register counts, since the case analysis
# of the functional constraints holds the scan inputs off.
set worst [dict create]
set count [dict create]
foreach pin [all_registers -data_pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![regexp {^u_lane_gen\[(\d+)\]\.u_lane\.(.*)/D$} $name -> lane inside]} {
        continue
    }
    foreach {stage edge pattern} $stages {
        if {![regexp $pattern "u_lane.$inside"]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || abs($slack) > 1e6} {
            check_fail $check "$name has no setup check"
        }
        set key [list $stage $lane]
        dict incr count $key
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
        break
    }
}

# ==================================================================
# Report
# ==================================================================

puts ""
puts [format "%-11s  %-6s  %16s  %16s" stage edge "lane 0 ps (regs)" "lane 1 ps (regs)"]
set ranked {}
foreach {stage edge pattern} $stages {
    set row [format "%-11s  %-6s" $stage $edge]
    foreach lane $lanes {
        set key [list $stage $lane]
        if {![dict exists $worst $key]} {
            check_fail $check "no register of stage $stage found in lane $lane"
        }
        set slack [dict get $worst $key]
        lappend ranked [list $slack "$stage lane $lane"]
        append row [format "  %9.1f (%4d)" $slack [dict get $count $key]]
    }
    puts $row
}
puts ""

set ranked [lsort -real -index 0 $ranked]
lassign [lindex $ranked 0]   lowest  lowest_stage
lassign [lindex $ranked end] highest highest_stage
set spread [expr {$highest - $lowest}]
puts [format "%s: worst stage %s at %.1f ps, best stage %s at %.1f ps" \
    $check $lowest_stage $lowest $highest_stage $highest]

if {$spread > $band_ps} {
    check_fail $check [format "stage slacks spread over %.1f ps, band %.0f ps" $spread $band_ps]
}
check_pass $check [format "stage slacks within %.1f ps, band %.0f ps" $spread $band_ps]
