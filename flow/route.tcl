# ------------------------------------------------------------------
# route.tcl   DMAP global and detailed routing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_cts 1

set reports [file join $results_dir reports]
file mkdir $reports

# ==================================================================
# Global routing
# ==================================================================

# Stops with an error on overflow, before any detailed routing.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $layer_adjustment_overrides {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
    -congestion_iterations  $route_iterations \
    -congestion_report_file [file join $reports 6_congestion.rpt]

# ==================================================================
# Repair on global routes
# ==================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental \
    -congestion_report_file [file join $reports 6_congestion_repaired.rpt]

estimate_parasitics -global_routing
report_clock_skew
report_stage 6_groute

# ==================================================================
# Antennas and filler
# ==================================================================

repair_antennas -iterations 5 -ratio_margin 30

# Filler goes in before detailed routing, so the router sees the
# decap cells' metal.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ==================================================================
# Detailed routing
# ==================================================================

detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    $top_signal_layer \
    -output_drc           [file join $reports 6_route_drc.rpt] \
    {*}[run_hook detailed_route_args]

check_antennas
require_clean_route 6_route [file join $reports 6_route_drc.rpt]

save_stage 6_route
