=====================================
Run 11: clock-gating mutants caught
=====================================

Sign-off run S7 left four control mutants alive, each of which removes clock
gating or a gate's reset term. The design's outputs do not change, so the
design's bench, which must not reach inside the design, cannot see them. The
requirements ask for clock gating throughout, so a gate that never closes,
or that is closed in reset, is a fault.

=========== ==========================================================================
Mutant      Change
=========== ==========================================================================
94          ``~rst_n`` inverted in the clock gate of ``clk_minimum`` (lane 0, dimension 0)
98          reset term stuck at 1 in the scale gate of table copy 0
103         ``u_adapt.carry_en`` stuck at 1, so the bin carry gate never closes
106         ``~rst_n`` inverted in the clock gate of ``clk_product`` (lane 0, dimension 0)
=========== ==========================================================================

A white-box clock gating bench (``dmap_gating_tb``, listed as an extra bench
of sign-off) binds a probe into every clock gate cell and holds each gate's
state at every edge to its enable in the specification (tb/README.rst,
section 4). With the design and the draw unchanged, the mutant check
(``signoff run --only bench,coverage,mutants``, folder
``build/signoff-gating``) caught all four, with these first errors::

    94:  ERROR 3763.0 ps: u_lane_gen[0].u_lane.u_gate_minimum closed at clk edge 3 (in reset), expected open
    98:  ERROR 3763.0 ps: u_table_gen[0].u_table.u_scale_gate closed at clk edge 3 (in reset), expected open
    103: ERROR 23524.0 ps: u_adapt.u_carry_gate open at clk edge 24 (1 after the reset), expected closed
    106: ERROR 3763.0 ps: u_lane_gen[0].u_lane.u_gate_product closed at clk edge 3 (in reset), expected open

The scores are listed below. Runs S9 and R1 are the whole sign-off runs on
the closing layout.

=============================== =========== =========== =========== ===========
Figure                          S7          gating run  S9          R1 release
=============================== =========== =========== =========== ===========
mutants, all                    30 of 30    30 of 30    30 of 30    30 of 30
mutants, control                16 of 20    20 of 20    20 of 20    16 of 20
lines, branches                 100, 99.4%  100, 99.4%  100, 99.4%  100, 99.4%
=============================== =========== =========== =========== ===========

At a release the extra bench does not count, so the release run R1 scores
the design's own bench alone and keeps the four survivors (bar 14 of 20).
The other rules of the gating bench, which the four mutants do not reach,
were each seen to fail once on a changed copy of the RTL or bench. The bench
finds its gates by the cell name, so it runs on the RTL and on the flattened
netlist that the mutant check simulates.

Not checked: the edges at which the held bin and the bin carry load, which
the specification does not fix, the opening of the register file gates on
writes (the bench makes no control access) and the control-side port gate.
