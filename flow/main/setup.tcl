# ------------------------------------------------------------------
# setup.tcl   Settings of the release 1.2.1 layout
# ------------------------------------------------------------------

# Read after the shared settings, which it overrides. The tool hooks
# that the shared flow takes from LAYOUT_HOOKS come in first.
if {[info exists ::env(TOOL_HOOKS)] && [file exists $::env(TOOL_HOOKS)]} {
    source $::env(TOOL_HOOKS)
}

# ==================================================================
# Floorplan
# ==================================================================

# The outline, macro columns and pins are those of release 1.0, so that
# release 1.2.1 drops in where release 1.2 sat. Only the start figure
# differs: the release 1.2.1 netlist fills 55.4% of the frozen core at the
# floorplan (release 1.0: 55.0%), and register cloning and the spare
# cells take it to 57.3% (release 1.0: 56.2% with no spares).
set target_utilization  0.57

# ==================================================================
# Spare cells
# ==================================================================

# The mix and grid of the compact outline and the speed grade: 36 groups
# of 12 gates and two tie-low cells on a 6 x 6 grid, added after cloning
set spare_rows          6
set spare_columns       6
set spare_tie_fanout    12
set spare_clearance     1.0
set spare_mix {
    INVx2_ASAP7_75t_L     2
    BUFx2_ASAP7_75t_L     2
    NAND2x1_ASAP7_75t_L   2
    NOR2x1_ASAP7_75t_L    2
    AOI22x1_ASAP7_75t_L   1
    OAI22x1_ASAP7_75t_L   1
    AND2x2_ASAP7_75t_L    1
    OR2x2_ASAP7_75t_L     1
}
