===========================================
Run 08: register cloning from placed timing
===========================================

Up to run S7 every register clone came from the RTL or from synthesis,
which copied each register read by more than 16 pins. Synthesis grouped a
copy's sinks by name, so a copy could serve sinks on both sides of the die.
The requirements ask for cloning from placed timing.

Synthesis now copies no register, and a cloning stage (``4_clone``) runs
after the timing-driven global placement. It counts each register's sinks
through buffers and inverters, with scan inputs left out. A register over 24
sinks, or one that starts a path with negative slack and has more than 8
sinks, loses its repeater tree. Its sinks are split into groups of at most
16 by halving their bounding box along its longer side, and each group gets
a clone at its centre. Sinks that took the inverted value get one inverter
a group. The register keeps the group nearest to it. Placement then goes on
incrementally from there, the chains are ordered and stitched again with
the clones, and the result is legalized. The clones that the RTL writes
behind clock gates and at the control crossing stay as they are.

The stage splits registers over 20 sinks, the limit of 24 less a margin
of 4 for later repair, which copies gates in a register's fan-out. The
first closing layout (sign-off run S8) split only registers over 24, and one
control register with 23 sinks there drove 26 in the final netlist, so the
own fanout check failed. The stage log of the closing layout (run S9) reads::

    Clone: 38 registers over 20 sinks, 0 more on failing paths
    Clone: 70 copies added for 38 registers

No register was taken for timing alone in S9. In S8 one was
(``u_lookahead_unit.align_data[134][59]`` at -0.6 ps). The largest splits
are those of the adaptation's ``error_from_update`` (8 drivers) and
``init_q`` (7). The scan chains hold 539 or 540 flops in the clk domain and
80 in cfg_clk.

1 Trials
========

The first trial placed the clones at their groups' centres and only
legalized. Taking out the repeater trees that timing-driven placement had
built left each scan flop (x1 drive) loading up to 10.6 fF, and the placed
worst slack fell from -1.7 ps to -55 ps. With incremental timing-driven
placement after the cloning, the placed worst slack was -7.7 ps against
-5.3 ps for the layout of run S7, and the clock tree stage closed it.

The equivalence proof of the placed netlist against the synthesized one
first found no relation between the registers. The clone list gave the
database's escaped names (``\[0\]``), so the hints named no register and
were dropped, and the hints paired only the clones and not their sources.
With names as the netlist writes them and both in the hints, the proof
passes (mode replace, certificate accepted) in about three minutes.

2 Results
=========

The figures below compare the layout of run S7 with the first closing
layout (run S8, commit 7f481e3) and the closing layout (run S9, commit
64726e6). S8 and S9 also have the M8 straps of run record 07.

=================================== =========== =========== ===========
Figure                              S7 copies   S8 clones   S9 clones
=================================== =========== =========== ===========
split above                         16 (synth)  24          20
clones (copies)                     301         67          70
synthesized cells                   41,944      40,983      40,983
registers in synthesis              8,407       8,106       8,106
placed cells                        52,404      50,035      48,602
cell area (um2)                     7,521       7,277       7,166
setup slack, func, SS (ps)          +27.9       +26.1       +17.6
hold slack, func, FF (ps)           +9.7        +8.4        +9.6
worst register fanout (own check)   23          26 (fail)   24
wire length (um)                    230,275     225,287     225,570
power on the workload (mW)          61.6        60.7        60.8
=================================== =========== =========== ===========

Placement by sink location saves 3,800 placed cells and 355 um2 against
the synthesis copies. Setup slack at sign-off is 10 ps lower in S9 than in
S7. The worst setup path of S9 lies in a divider stage of the adaptation
(+17.6 ps), and the worst lane stage, the product, has +20.3 ps (run record
06).

3 Proofs
========

``make ci-equiv`` proves the placed netlist of the closing layout, with its
clones, scan flops and repair, against the synthesized netlist, and that one
against the RTL. Sign-off's equiv and rtl checks prove the final netlist in
run S8.
