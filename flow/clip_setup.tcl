# ------------------------------------------------------------------
# clip_setup.tcl   Settings of the clip-count ECO stages
# ------------------------------------------------------------------

# ==================================================================
# New logic
# ==================================================================

# The count bank's gate drives its flops through leaf buffers of the
# tree's kind; the flops outside it join ungated leaves that keep
# under the largest leaf of the start tree (39 sinks).
set eco_leaf_buffer     BUFx6f_ASAP7_75t_R
set eco_leaf_sinks      16
set eco_leaf_limit      32
set eco_reset_buffer    BUFx4f_ASAP7_75t_L

# ==================================================================
# Spare cells
# ==================================================================

# 36 groups of 12 gates, about 1% of the placed cells, on a 6 x 6 grid
# over the core. Two tie-low cells per group keep each tie net at 12
# inputs.
set spare_rows          6
set spare_columns       6
set spare_tie_fanout    12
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
