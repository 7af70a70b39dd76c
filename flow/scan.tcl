# ------------------------------------------------------------------
# scan.tcl   DMAP scan flop swap and first chains
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_pdn 0

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set enable_net  [[$block findBTerm $scan_enable_port] getNet]

# ==================================================================
# Scan flop swap
# ==================================================================

# Reset synchronizers keep their flops with asynchronous reset, which
# have no scan twin. swapMaster refuses masters with more pins, so each
# flop is rebuilt as a scan flop under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DFFHQN* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $reset_sync_pattern $name]} {
        continue
    }
    set flop [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $flop rename $name
    incr swapped
}
puts "Scan: $swapped flops swapped to $scan_cell"

# ==================================================================
# First placement
# ==================================================================

global_placement -skip_io -density $place_density

# ==================================================================
# Chains
# ==================================================================

source [file join [file dirname [info script]] chains.tcl]
stitch_scan_chains

save_stage 3_scan
