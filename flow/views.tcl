# ------------------------------------------------------------------
# views.tcl   DMAP hand-off views of the final layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with both loaded, the fast model would take the
# slow clock-to-output and hide hold at the top level.
set corner    $::env(VIEW_CORNER)
set views_dir [file join $results_dir views]
file mkdir $views_dir

define_corners $corner
foreach file [dict get $liberty_files $corner] {
    read_liberty $file
}
read_db [file join $results_dir final.odb]

set ::block_views 1
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
read_spef [file join $results_dir final.spef]

# ==================================================================
# Timing model
# ==================================================================

write_timing_model -library_name dmap_$corner -cell_name dmap \
    [file join $views_dir dmap_$corner.lib]

# ==================================================================
# Abstract and constraints, once
# ==================================================================

if {$corner eq [lindex $corners 0]} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir dmap.lef]
    write_sdc -no_timestamp [file join $views_dir dmap.sdc]
}
