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

# The outline, macro columns, pins and start figure are those of the
# shared settings, so that release 1.2.1 drops in where release 1.2 sat.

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
