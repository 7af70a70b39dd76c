# ------------------------------------------------------------------
# timing_model.tcl   Liberty model port slack against flat timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. .. flow no_driver.tcl]

set check    timing_model

# The model is extracted by the flow, and sign-off extracts again with
# its own via resistances. The model adds its table interpolation over
# slew and load and the late derate that the top puts on its delay
# arcs as a whole.
set bound_ps 8.0

# Port groups of each mode. In shift mode scan_en and test_mode are held
# by case analysis, so they carry no path on either side.
# mode   group         direction  clock     ports
set mode_groups {
    func   sym           input      clk       {sym_valid sym_data[*]}
    func   cfg_in        input      cfg_clk   {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
    func   llr           output     clk       {llr_valid llr_data[*]}
    func   cfg_out       output     cfg_clk   {cfg_ack cfg_rdata[*]}

    shift  sym           input      clk       {sym_valid sym_data[*]}
    shift  scan_in       input      clk       {scan_in[14:0]}
    shift  cfg_in        input      cfg_clk   {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
    shift  cfg_scan_in   input      cfg_clk   {scan_in[15]}
    shift  llr           output     clk       {llr_valid llr_data[*]}
    shift  scan_out      output     clk       {scan_out[14:0]}
    shift  cfg_out       output     cfg_clk   {cfg_ack cfg_rdata[*]}
    shift  cfg_scan_out  output     cfg_clk   {scan_out[15]}
}

foreach variable {CHECK_STEP CHECK_MODE CHECK_CORNER CHECK_WORK} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        check_fail $check "no value given in $variable"
    }
}
set step   $::env(CHECK_STEP)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label  "$mode [string toupper $corner]"
set work   $::env(CHECK_WORK)
set flat_results [file join $work flat_${mode}_$corner.txt]
file mkdir $work

set port_groups {}
foreach {group_mode group direction clock patterns} $mode_groups {
    if {$group_mode eq $mode} {
        lappend port_groups $group $direction $clock $patterns
    }
}
if {[llength $port_groups] == 0} {
    check_fail $check "no port groups for mode $mode"
}

# The worst setup and hold slack of each group in ps, with the port of
# that path and its edge there
proc worst_slacks {} {
    set slacks [dict create]
    foreach {group direction clock patterns} $::port_groups {
        set ports [get_ports -quiet $patterns]
        if {[llength $ports] == 0} {
            check_fail $::check "no port matches $patterns"
        }
        foreach {kind delay} {setup max hold min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $ports -path_delay $delay -sort_by_slack]
            } else {
                set paths [find_timing_paths -to $ports -path_delay $delay -sort_by_slack]
            }
            if {[llength $paths] == 0} {
                check_fail $::check "no $kind path for the $group ports"
            }
            set path   [lindex $paths 0]
            set points [get_property $path points]
            set point  [lindex $points end]
            if {$direction eq "input"} {
                set point [lindex $points 0]
            }
            set port [get_full_name [get_property $point pin]]
            set transition [dict get {^ rise v fall} [$point edge]]
            dict set slacks $group $kind [list [get_property $path slack] $port $transition]
        }
    }
    return $slacks
}

# ==================================================================
# Flat timing
# ==================================================================

# The layout's netlist and sign-off parasitics under the project's SDC,
# with the outside driver left out as the views leave it out. The shift
# SDC sets its driver unconditionally, so every mode is read from a copy
# without set_driving_cell.
if {$step eq "flat"} {
    set netlist [input_file $check CHECK_NETLIST "netlist"]
    set spef    [input_file $check CHECK_PARASITICS "parasitics"]
    set sdc     [input_file $check CHECK_SDC "constraints"]

    if {![dict exists $liberty_files $corner]} {
        check_fail $check "no libraries for corner $corner"
    }

    # The kit's clock gates carry a when condition on their clock arc,
    # which the timer takes as stopped where case analysis holds SE, as
    # shift mode does. Every gated register would go untimed, so flat
    # timing reads copies without that condition, as sign-off times them.
    set copies [file join $work liberty_${mode}_$corner]
    file mkdir $copies
    foreach file [dict get $liberty_files $corner] {
        if {[string match *_SEQ_* [file tail $file]]} {
            set channel [open $file r]
            set lines [split [read $channel] \n]
            close $channel
            set removed  0
            set previous ""
            set patched  {}
            foreach line $lines {
                if {[regexp {^\s*timing_type\s*:\s*combinational} $previous]
                        && [regexp {^(\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";} $line -> indent]} {
                    set line $indent
                    incr removed
                }
                if {[string trim $line] ne ""} {
                    set previous $line
                }
                lappend patched $line
            }
            if {$removed == 0} {
                check_fail $check "no clock-gate arc with a when condition in $file"
            }
            set file [file join $copies [file tail $file]]
            set channel [open $file w]
            puts -nonewline $channel [join $patched \n]
            close $channel
            puts "$check: $file read without the when condition of $removed clock-gate arcs"
        }
        read_liberty $file
    }
    read_design $check $netlist
    read_spef_file $check $spef
    check_annotation $check

    # Constraints without the outside driver
    set flat_sdc [file join $work flat_${mode}_$corner.sdc]
    set dropped  [copy_sdc_without_driver $sdc $flat_sdc]

    set ::block_views 1
    set ::clock_tree_built 1
    read_sdc $flat_sdc
    set_propagated_clock [all_clocks]

    set written [file join $work flat_${mode}_${corner}_written.sdc]
    write_sdc -no_timestamp $written
    set channel [open $written r]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*set_driving_cell\M.*$} $text line]} {
        check_fail $check "a driver is still set after leaving out set_driving_cell: $line"
    }
    puts "$check: flat timing of $netlist at $label, constraints $sdc without its $dropped set_driving_cell lines"

    # The budgets count from the clock arrival at one register near the
    # mean. Its late arrival bounds setup and its early one hold.
    if {[info commands at_mean_arrival] eq ""} {
        check_fail $check "$sdc does not define at_mean_arrival"
    }
    set channel [open $flat_results w]
    foreach clock {clk cfg_clk} {
        set words [at_mean_arrival $clock]
        if {[lsearch -exact $words -reference_pin] < 0} {
            check_fail $check "no reference register for the budgets of $clock"
        }
        set pin   [lindex $words end]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e6} {
            check_fail $check "no clock arrival at [get_full_name $pin]"
        }
        puts $channel [list edge $clock $early $late]
        puts [format "%s: %s budgets count from %s, %.1f ps early, %.1f ps late" \
            $check $clock [get_full_name $pin] $early $late]
    }
    dict for {group slacks} [worst_slacks] {
        dict for {kind worst} $slacks {
            puts $channel [list slack $group $kind {*}$worst]
        }
    }
    close $channel
    puts "$check: flat timing at $label written to $flat_results"
    exit 0
}

if {$step ne "model"} {
    check_fail $check "unknown step $step in CHECK_STEP"
}

# ==================================================================
# Model in a top level
# ==================================================================

set lef     [input_file $check CHECK_LEF "abstract"]
set model   [input_file $check CHECK_MODEL "timing model"]
set handoff [input_file $check CHECK_VIEW_SDC "hand-off constraints"]
if {![file isfile $flat_results]} {
    check_fail $check "no flat timing at $label in $flat_results"
}

# A top level tells the modes apart by library name (dmap_shift_ss), and
# the func models keep the plain name (dmap_ss)
set library dmap_$corner
if {$mode ne "func"} {
    set library dmap_${mode}_$corner
}
set channel [open $model r]
set head [read $channel 4096]
close $channel
if {![regexp {\mlibrary\s*\(\s*"?(\w+)"?\s*\)} $head -> found]} {
    check_fail $check "$model has no library name in its head"
}
if {$found ne $library} {
    check_fail $check "$model is library $found, not $library of $label"
}

read_lef $tech_lef
read_lef $lef
read_liberty $model

set master [[ord::get_db] findMaster dmap]
if {$master eq "NULL"} {
    check_fail $check "$lef holds no dmap macro"
}

# The top has exactly the block's ports, each wired straight to its pin
set buses   [dict create]
set ports   {}
set declare {}
set connect {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name      [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
        continue
    }
    lappend ports   $name
    lappend declare "  $direction $name;"
    lappend connect ".$name\($name\)"
}
dict for {base bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low  [tcl::mathfunc::min {*}$bits]
    lappend ports   $base
    lappend declare "  [dict get $directions $base] \[$high:$low\] $base;"
    lappend connect ".$base\($base\)"
}

set top [file join $work dmap_top_${mode}_$corner.v]
set channel [open $top w]
puts $channel "module dmap_top ([join $ports {, }]);"
puts $channel [join $declare \n]
puts $channel "  dmap u_dmap ([join $connect {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design dmap_top
if {[get_property [get_cells u_dmap] ref_name] ne "dmap" || [get_lib_cells -quiet */dmap] eq ""} {
    check_fail $check "u_dmap is not linked to the model in $model"
}

# The block's tree lies inside the model's arcs, so the top's clocks are
# propagated. Ideal clocks would take the model's clock tree path off
# every arc.
read_sdc $handoff
set_propagated_clock [all_clocks]
puts "$check: model $model at $label, constraints $handoff"

# ==================================================================
# Comparison
# ==================================================================

set edges [dict create]
set flat  [dict create]
set channel [open $flat_results r]
foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
        edge  { dict set edges [lindex $line 1] [lrange $line 2 3] }
        slack { dict set flat [lindex $line 1] [lindex $line 2] [lrange $line 3 5] }
    }
}
close $channel

# At the top the outside edge is the clock at the block's pin. Moving it
# to the register that the budgets count from makes the two comparable:
# later by its late arrival for setup, by its early one for hold.
set rows     {}
set failures {}
set largest  {}
set model_slacks [worst_slacks]
foreach {group direction clock patterns} $port_groups {
    if {![dict exists $edges $clock] || ![dict exists $flat $group]} {
        check_fail $check "no flat figure for $group in $flat_results"
    }
    lassign [dict get $edges $clock] early late
    foreach kind {setup hold} {
        lassign [dict get $model_slacks $group $kind] at_top model_port model_transition
        lassign [dict get $flat $group $kind] flat_slack flat_port flat_transition
        switch -- $direction,$kind {
            input,setup  { set edge [expr {-$late}] }
            input,hold   { set edge $early }
            output,setup { set edge $late }
            output,hold  { set edge [expr {-$early}] }
        }
        set model      [expr {$at_top + $edge}]
        set difference [expr {$model - $flat_slack}]
        set row [list $group $kind $flat_slack $at_top $edge $model $difference \
            "$flat_port $flat_transition" "$model_port $model_transition"]
        lappend rows $row
        if {$largest eq "" || abs($difference) > abs([lindex $largest 6])} {
            set largest $row
        }
        if {abs($difference) > $bound_ps} {
            lappend failures [format "%s %s %s differs by %+.1f ps" $label $group $kind $difference]
        }
    }
}

# Each side names the port of its own worst path, so the two can differ
puts ""
puts [format "%-5s  %-6s  %-12s  %-5s  %9s  %12s  %9s  %10s  %10s  %-18s  %s" \
    mode corner group check "flat ps" "model top ps" "edge ps" "model ps" "diff ps" "flat port" "model port"]
foreach row $rows {
    lassign $row group kind flat_slack at_top edge model difference flat_end model_end
    puts [format "%-5s  %-6s  %-12s  %-5s  %9.1f  %12.1f  %+9.1f  %10.1f  %+10.1f  %-18s  %s" \
        $mode [string toupper $corner] $group $kind $flat_slack $at_top $edge $model $difference \
        $flat_end $model_end]
}
puts ""
lassign $largest group kind flat_slack at_top edge model difference flat_end model_end
puts [format "%s: %s largest difference %+.1f ps at %s %s, model %s against flat %s" \
    $check $label $difference $group $kind $model_end $flat_end]

if {[llength $failures] > 0} {
    check_fail $check "[join $failures {; }], bound $bound_ps ps"
}
check_pass $check "$label model slack within $bound_ps ps of flat timing on every port group"
