# ------------------------------------------------------------------
# layout_hooks.tcl   laypnr settings for the DMAP layout stages
# ------------------------------------------------------------------

proc hook_after_open {} {
    set_effort normal
}

proc hook_global_placement_args {} {
    return [list -random_seed $::place_seed]
}

# The tree builder spends skew on timing unless bounded. The bound is
# the sign-off spread allowed at the port registers.
proc hook_clock_tree_args {} {
    return {-max_skew 30 -no_inverters}
}

# scan_en is held at 0 by case analysis in the functional SDC, so its
# net is buffered only when case ports are included.
proc hook_repair_design_args {} {
    return {-case_ports}
}
