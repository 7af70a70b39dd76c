# ------------------------------------------------------------------
# setup.tcl   Settings of the 842 ps speed grade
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
# the speed grade drops in where release 1.2 sits. Only the start figure
# differs, because the 842 ps synthesis and the spare cells fill more of
# the same core.
set target_utilization  0.58

# ==================================================================
# Spare cells
# ==================================================================

# The mix and grid of the compact outline: 36 groups of 12 gates and two
# tie-low cells on a 6 x 6 grid, added after cloning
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

# ==================================================================
# Register cloning
# ==================================================================

# Sign-off's rtl check gave none of this grade's 85 clones a partner
# while the layout had a clone of difference_sum[18], and passed with
# that one clone merged back into its register and nothing else changed
# (run record 22). The register starts no failing path and is kept whole.
set clone_excluded      {{u_energy.difference_sum\[18\]*}}

# With that register kept whole, the layout that cloned from 20 sinks
# ended with five product registers at 25 to 27 sinks, since repair
# copies gates in their fan-out (run record 22). The grade clones from
# 16 sinks, as the compact outline does.
set clone_sink_margin   8
