# ------------------------------------------------------------------
# synth.tcl   DMAP synthesis at the SS corner
# ------------------------------------------------------------------

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count $env(THREADS)

# ==================================================================
# Libraries
# ==================================================================

read_liberty {*}$env(LIB_FILES)

# The x1p and xp sizes and the scan flops are barred as on the platform.
# Flops without a scan twin are barred too, so that every register maps to
# a DFFHQN cell that the layout can swap for SDFH. DFFASRHQNx1 stays for
# the reset synchronizers, which are kept off the chains.
#
# RVT is read only for the instantiated clock gate and the port driver of
# the constraints. Mapping in LVT and SLVT alone gave 4% fewer cells and 3%
# less area than with RVT free, at 18% SLVT.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4*
    DFFL*
    DHL*
    DLL*
    *_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_R

# ==================================================================
# Design
# ==================================================================

read_rtl -top dmap {*}$rtl_files

# Equal and constant registers stay apart and uncomplemented, so that the
# valid tags and the copies of the RTL reach the layout as written
set_register_policy -unreset keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, and one whose enable turns out constant
# would be removed unless it is held
set_dont_touch [get_cells *.u_icg]
set_dont_touch [get_cells {*.u_bypass_invert *.u_bypass_select}]

# ==================================================================
# Synthesis
# ==================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/dmap.synth.v

# ==================================================================
# Reports
# ==================================================================

report_results                > $out_dir/dmap.synth.results.txt
report_estimate -path_count 4 > $out_dir/dmap.synth.estimate.txt
report_cell_usage -flat       > $out_dir/dmap.synth.cells.txt
report_checks -path_count 10  > $out_dir/dmap.synth.paths.txt
report_memories               > $out_dir/dmap.synth.memories.txt

# ==================================================================
# Cells per unit
# ==================================================================

# The netlist is flat, so only registers, macros and instantiated cells
# keep their unit in the name. Every other cell is given to the unit whose
# named cells it feeds first, walking back from them level by level, and
# cells that reach only ports stay with the top.

proc output_pins {cell_type} {
    global outputs_of
    if {![info exists outputs_of($cell_type)]} {
        set outputs_of($cell_type) {}
        foreach pin [get_lib_pins $cell_type/*] {
            if {[get_property $pin direction] eq "output"} {
                lappend outputs_of($cell_type) [regsub {\[\d+\]$} [get_full_name $pin] ""]
            }
        }
    }
    return $outputs_of($cell_type)
}

set netlist [open $out_dir/dmap.synth.v]
set text [read $netlist]
close $netlist

set net_pattern {\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?}
set owner   [dict create]
set cell_of [dict create]
set driver  [dict create]
set inputs  [dict create]
set current {}

foreach statement [split $text ";"] {
    if {![regexp {^\s*(\w+)\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> cell_type name body]} {
        continue
    }
    if {$cell_type in {module input output wire}} {
        continue
    }
    dict set cell_of $name $cell_type
    if {![string match _* $name]} {
        set unit dmap
        if {[string first . $name] >= 0} {
            set unit [lindex [split $name .] 0]
        }
        dict set owner $name $unit
        lappend current $name
    }
    set loads {}
    foreach {-> pin connection} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set nets [regexp -all -inline $net_pattern $connection]
        if {$pin in [output_pins $cell_type]} {
            foreach net $nets {
                dict set driver $net $name
            }
        } else {
            lappend loads {*}$nets
        }
    }
    dict set inputs $name $loads
}

while {[llength $current]} {
    set next {}
    foreach name $current {
        set unit [dict get $owner $name]
        foreach net [dict get $inputs $name] {
            if {![dict exists $driver $net]} {
                continue
            }
            set source [dict get $driver $net]
            if {![dict exists $owner $source]} {
                dict set owner $source $unit
                lappend next $source
            }
        }
    }
    set current $next
}

set units   [dict create]
set flavour [dict create]
dict for {name cell_type} $cell_of {
    set unit dmap
    if {[dict exists $owner $name]} {
        set unit [dict get $owner $name]
    }
    dict incr units $unit
    switch -glob -- $cell_type {
        *_ASAP7_75t_SL { dict incr flavour SLVT }
        *_ASAP7_75t_L  { dict incr flavour LVT }
        *_ASAP7_75t_R  { dict incr flavour RVT }
        default        { dict incr flavour macro }
    }
}
set total [dict size $cell_of]

set counts [open $out_dir/dmap.synth.units.txt w]
puts $counts [format "%-24s %8s %7s" unit cells share]
foreach unit [lsort [dict keys $units]] {
    set count [dict get $units $unit]
    puts $counts [format "%-24s %8d %6.1f%%" $unit $count [expr {100.0 * $count / $total}]]
}
puts $counts [format "%-24s %8d" total $total]
puts $counts ""
puts $counts [format "%-24s %8s %7s" flavour cells share]
foreach vt {LVT SLVT RVT macro} {
    if {[dict exists $flavour $vt]} {
        set count [dict get $flavour $vt]
        puts $counts [format "%-24s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
    }
}
close $counts
