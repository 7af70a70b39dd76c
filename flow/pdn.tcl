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

save_stage 2_pdn
