# ------------------------------------------------------------------
# chains.tcl   DMAP scan chain order and stitching
# ------------------------------------------------------------------

# ==================================================================
# Clock domains
# ==================================================================

# Follows a clock pin back through buffers, inverters and clock gates
# to the port that drives it.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst  [$driver getInst]
        set input ""
        foreach candidate [$inst getITerms] {
            set mterm [$candidate getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[string match ICG* [[$inst getMaster] getName]]} {
                if {[$mterm getName] eq "CLK"} {
                    set input $candidate
                }
            } elseif {$input eq ""} {
                set input $candidate
            } else {
                return ""
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# ==================================================================
# Chain order
# ==================================================================

# Up the west half of a stripe and down its east half, so that a chain
# starts and ends at the south edge where its pins are.
proc stripe_order {flops} {
    set by_x  [lsort -integer -index 1 $flops]
    set half  [expr {[llength $by_x] / 2}]
    set west  [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east  [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $west $east] {
        lappend order [lindex $entry 0]
    }
    return $order
}

# No chain may end on the first stage of a synchronizer, because its
# scan output would then start a second crossing.
proc safe_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![regexp $::sync_first_pattern [lindex $order $i]]} {
            break
        }
    }
    if {$i < 0} {
        error "Scan: every flop of a chain is a synchronizer's first stage"
    }
    if {$i != $last} {
        set end   [lindex $order $i]
        set order [lreplace $order $i $i]
        lappend order $end
    }
    return $order
}

# Chains of the main clock take stripes from west to east, in the order
# of their scan_in pins along the south edge.
proc port_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ==================================================================
# Stitching
# ==================================================================

# Takes away the cells that drove a scan output before stitching: the
# tie cell and any buffer behind it, once nothing else loads them.
proc remove_dead_driver {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# ==================================================================
# Chains
# ==================================================================

# Orders every scan flop into its domain's chains by location and
# stitches them, so that a later stage that adds flops can stitch again.
proc stitch_scan_chains {} {
    global scan_cell main_clock_port config_clock_port scan_chains_main
    global scan_chain_config scan_out_gate scan_enable_port results_dir

    set block       [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $scan_cell]

    # Flops by domain
    set main_flops   {}
    set config_flops {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $scan_master} {
            continue
        }
        set root [clock_root [$inst findITerm CLK]]
        set location [$inst getLocation]
        set entry [list [$inst getName] [lindex $location 0] [lindex $location 1]]
        if {$root eq $main_clock_port} {
            lappend main_flops $entry
        } elseif {$root eq $config_clock_port} {
            lappend config_flops $entry
        } else {
            error "Scan: [$inst getName] is clocked from '$root', neither $main_clock_port nor $config_clock_port"
        }
    }

    # Main chains by stripe
    set main_chains {}
    for {set c 0} {$c < $scan_chains_main} {incr c} {
        lappend main_chains [list $c [port_x "scan_in\[$c\]"]]
    }
    set main_chains [lsort -integer -index 1 $main_chains]

    set flops_by_x [lsort -integer -index 1 $main_flops]
    set total      [llength $flops_by_x]
    set base       [expr {$total / $scan_chains_main}]
    set extra      [expr {$total % $scan_chains_main}]
    set start      0
    set chains     [dict create]
    for {set k 0} {$k < $scan_chains_main} {incr k} {
        set length [expr {$base + ($k < $extra ? 1 : 0)}]
        set stripe [lrange $flops_by_x $start [expr {$start + $length - 1}]]
        incr start $length
        set chain [lindex $main_chains $k 0]
        dict set chains $chain [safe_end [stripe_order $stripe]]
    }
    dict set chains $scan_chain_config [safe_end [stripe_order $config_flops]]

    # Stitching
    set gate_master     [[ord::get_db] findMaster $scan_out_gate]
    set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

    set report [open [file join $results_dir scan_chains.txt] w]
    puts $report [format "%-6s %-8s %7s %10s  %-40s %s" chain clock length inversions first last]

    dict for {chain order} $chains {
        set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set out_bterm [$block findBTerm "scan_out\[$chain\]"]

        set previous $in_net
        foreach name $order {
            set iterm [[$block findInst $name] findITerm SI]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $previous
            set previous [output_net [$block findInst $name]]
        }

        # Each chain's end reaches its scan output through an AND with
        # scan_en, so the output stays low in operation instead of showing
        # a register that no reset has set. A later stitching keeps it.
        set gate [$block findInst "scan_out_gate_$chain"]
        if {$gate eq "NULL"} {
            set gate  [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
            set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
            [$gate findITerm B] connect $scan_enable_net
            [$gate findITerm Y] connect $gated

            set old_net [$out_bterm getNet]
            $out_bterm disconnect
            $out_bterm connect $gated
            remove_dead_driver $old_net
        } else {
            [$gate findITerm A] disconnect
        }
        [$gate findITerm A] connect $previous

        set clock [expr {$chain == $scan_chain_config ? $config_clock_port : $main_clock_port}]
        puts $report [format "%-6d %-8s %7d %10d  %-40s %s" $chain $clock [llength $order] \
            [llength $order] [lindex $order 0] [lindex $order end]]
    }
    close $report

    puts "Scan: chains written to [file join $results_dir scan_chains.txt]"
}
