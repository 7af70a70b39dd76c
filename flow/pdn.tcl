# ------------------------------------------------------------------
# pdn.tcl   DMAP power grid from M1 rails to M9
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 1_floorplan 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ==================================================================
# Supplies
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

# The M9 pairs repeat at the macro column pitch and are centred on the
# columns, so every SRAM has one pair over it for its macro grid.
set macro_centre [expr {$macro_first_column + 0.5 * [[[ord::get_db] findMaster $macro_master] getWidth] / double($dbu)}]
set pair_span    [expr {2 * $strap_width + $strap_spacing}]
set strap_offset [expr {$macro_centre - $pair_span / 2}]
while {$strap_offset > $strap_pitch} {
    set strap_offset [expr {$strap_offset - $strap_pitch}]
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary

# The last pair stands 17.5 um short of the east core edge, where the VDD
# rails dropped most, so one more VDD strap stands near that edge.
set east_strap_offset [expr {[$core dx] / double($dbu) - $east_strap_inset - $strap_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch \
    -offset $east_strap_offset -number_of_straps 1 -nets VDD -extend_to_boundary

# The cut pitch spreads the V6 and V8 arrays of the stacks, whose
# default spacing breaks the deck's via rules. Four columns keep each
# stack's landing on M7 under its 640 nm width limit; a full-width
# stack under a 1.6 um strap broke it at every rail.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $via_cut_pitch -max_columns $via_stack_columns

# ==================================================================
# SRAM grid
# ==================================================================

define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $via_cut_pitch -max_columns $via_stack_columns

pdngen

# ==================================================================
# M8 straps
# ==================================================================

# A flipped first row carries a VDD rail on its lower edge.
set first_row  [lindex [$block getRows] 0]
set row_height [expr {[[$first_row getSite] getHeight] / double($dbu)}]
set m8_strap_offset [expr {([lindex [$first_row getOrigin] 1] - [$core yMin]) / double($dbu)}]
if {[$first_row getOrient] ne "MX"} {
    set m8_strap_offset [expr {$m8_strap_offset + $row_height}]
}

# Each M9 strap has a column of stacks below it, and each stack a landing
# on M8. A strap across the column would cut the stacks of its own rails
# (PDN-0179) and come too close to those of the other net, so the straps
# are built in a second pass with a keep-out over every column. Each
# piece joins M9 where it runs under a strap of its own net, and its rail
# in the middle.
set m8_layer    [[ord::get_db_tech] findLayer M8]
set keepout     [expr {round($m8_keepout * $dbu)}]
set end_keepout [expr {round($m8_end_keepout * $dbu)}]
set keepouts    {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend keepouts [odb::dbObstruction_create $block $m8_layer \
                [expr {$centre - $keepout}] [expr {[$box yMin] - $end_keepout}] \
                [expr {$centre + $keepout}] [expr {[$box yMax] + $end_keepout}]]
        }
    }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset $m8_strap_offset -starts_with POWER
add_pdn_connect -grid straps -layers {M2 M8} -cut_pitch $via_cut_pitch -max_columns $via_stack_columns
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch $via_cut_pitch

pdngen -dont_add_pins

# The keep-outs go before the stage is saved, so that no later stage
# sees them.
foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
}

save_stage 2_pdn
