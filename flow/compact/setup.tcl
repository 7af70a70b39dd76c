# ------------------------------------------------------------------
# setup.tcl   Settings of the compact outline
# ------------------------------------------------------------------

# Read after the shared settings, which it overrides. The tool hooks
# that the shared flow takes from LAYOUT_HOOKS come in first.
if {[info exists ::env(TOOL_HOOKS)] && [file exists $::env(TOOL_HOOKS)]} {
    source $::env(TOOL_HOOKS)
}

# ==================================================================
# Floorplan
# ==================================================================

set die_area            {0 0 129.600 108.000}
set core_area           {3.510 2.160 126.090 105.840}
set target_utilization  0.64

# The columns stand 4 um further west than on the frozen outline, which
# gives that width back to the lanes.
set macro_first_column  6.0

# ==================================================================
# Register cloning
# ==================================================================

# Repair on the denser core added up to 6 sinks to a product register
# after cloning (19 to 25 on the first layout), so registers are split
# from 16 sinks on.
set clone_sink_margin   8

# ==================================================================
# Spare cells
# ==================================================================

# The release 1.1 mix: 36 groups of 12 gates and two tie-low cells on a
# 6 x 6 grid, added after cloning and legalized with the logic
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
