# ------------------------------------------------------------------
# setup.tcl   Settings of the low-power grade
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
# the low-power grade drops in where release 1.2 sits. Only the start
# figure differs, because the spare cells fill more of the same core.
set target_utilization  0.57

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
# Gated SRAM clocks
# ==================================================================

# The gates of the RTL in front of the SRAM port clocks of the two table
# copies and the accumulator. The clock tree stage places each beside its
# pin, clocks it from the input of the nearest leaf buffer and drives the
# pin through a buffer of its own.
set sram_gate_pattern {\.g_gated\.u_[rw]clk_gate\.u_icg$}
set sram_gate_count   6
set sram_gate_offset  1.0
set sram_gate_buffer  BUFx6f_ASAP7_75t_R
