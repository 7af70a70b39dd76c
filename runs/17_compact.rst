=====================================
Run record 17: compact outline (1.2c)
=====================================

The release 1.2 logic was laid out again from the release 1.2 synthesis in
the compact outline of 129.600 x 108.000 um (13,997 um2), whose size, pins,
columns, grid and spares the plan derives (DMAP specification, Section 15).
The plan section was reviewed before the first layout, and the findings
CR-1 to CR-8 changed it (design review, Section 4). The compact runs on
the stage scripts of release 1.0, unchanged, with its own settings
(``flow/compact/setup.tcl``) and its own spare stage after register
cloning (``flow/compact/spares.tcl``).

1 First layout
==============

The first layout (17a, commit 3d92c00) kept every setting of the frozen flow
except the outline, the 64% target, the columns moved 4 um west and the
spares. It met the pass figures of the plan at global route, so it went on
to detailed routing.

=========================== ============ ============ =========================
Stage                       Setup (ps)   Hold (ps)    Note
=========================== ============ ============ =========================
placement, ideal clocks     -6.6         \-           65% design area
clock tree                  +7.7         +10.0        68%
global route, repaired      +12.9        +10.6        0 overflow, 11 edges full
final                       +12.2        +10.5        0 router violations
=========================== ============ ============ =========================

The whole sign-off run S12 on this layout ended in ``SIGNOFF PASS`` (29
passed), with setup +17.4 ps at SS, hold +6.9 ps at FF and a static drop of
1.92%. The layout folder was rebuilt by mistake while S12 ran its last
checks. S12 had hashed its inputs and exported its own copy of the layout at
its start, and the GDS it judged was not rebuilt until it ended, so its
figures are those of layout 17a. The record of S12 was replaced by S13.

The own checks (C12a) on 17a passed apart from the fanout check, which read
25 sinks on ``u_lane_gen[0].u_lane.u_dim_gen[0].u_dim.product[23]``.

=============================================== ========= ======= =====
Register                                        Placement Final   Added
=============================================== ========= ======= =====
``u_lane_gen[0]...u_dim_gen[0].u_dim.product[23]`` 19     25      6
``u_lane_gen[1]...u_dim_gen[2].u_dim.product[23]`` 20     23      3
``u_lane_gen[0]...u_dim_gen[3].u_dim.product[22]`` 19     21      2
``u_lane_gen[0]...u_dim_gen[0].u_dim.product[22]`` 18     20      2
``u_lane_gen[0]...u_dim_gen[1].u_dim.product[23]`` 20     21      1
=============================================== ========= ======= =====

Only the top bits of the products grew. They start the metric adders, where
repair after the tree copies gates, and on the denser core it copied more
of them than on release 1.0 (23 to 26 there). Cloning splits registers from
20 sinks on (limit 24 less a margin of 4). The compact's margin is now 8,
so registers are split from 16 sinks on.

2 Second layout
===============

The second layout (17b, commit e42e5fd) differs only in that margin. It made
156 clones of 127 registers, against 67 of 37 on 17a, for 20 um2 more cell
area.

=========================== ============ ============ =========================
Stage                       Setup (ps)   Hold (ps)    Note
=========================== ============ ============ =========================
placement, ideal clocks     -2.6         \-           66% design area
clock tree                  +12.8        +10.0        69%
global route, repaired      +18.9        +10.0        0 overflow, 6 edges full
final                       +19.0        +9.8         0 router violations
=========================== ============ ============ =========================

The own checks (C12, ``make compact-checks`` on the S13 parasitics) all
pass.

============================ ========================== ==========================
Check                        Limit                      17b (C12)
============================ ========================== ==========================
register fanout              24 sinks                   18
LLR-lane stage band at SS    50 ps                      28.1 ps
SLVT share                   28%                        21.49%
utilization, start and final 63% to 66% at the start    64.92%, 68.60%
port registers               30 ps of the mean arrival  pass at SS and FF
scan flush                   16 chains                  16 chains, 8,328 flops
four-state reset run         no unknown output          pass, RTL and netlist
timing models                8 ps of flat timing        4.2 ps (shift SS)
============================ ========================== ==========================

``make compact-equiv`` proved the final netlist of 17b equal to the release
1.2 synthesis with its own clone hints, and that synthesis equal to the RTL
(both jobs EQUIVALENT). It had proved 17a the same way.

3 Sign-off
==========

The first whole run on 17b (S13a) ran out of disk. The build folder had
grown to 98 GB of old trial layouts and DRC draw folders (about 420 MB
each), and the disk filled while the run and two DRC draws were going. The
run's rtl check then stopped with "ABC left no answer" and gatesim found
benches that printed no verdict. The old folders were removed, the draws
now keep only their window cuts, and the run was repeated on the same
commit as S13.

S13 (``signoff run signoff/dmap_compact.toml --record``, commit e42e5fd)
ended in ``SIGNOFF PASS`` with 29 checks passed. It wrote the rows of
``dmap_compact`` in ``runs/signoff.csv`` and left the rows of ``dmap`` as
they were.

=============================== ============ ============
Figure                          S12 (17a)    S13 (17b)
=============================== ============ ============
setup slack, SS                 +17.4 ps     +29.0 ps
hold slack                      +6.9 ps      +9.9 ps
static IR drop                  1.92%        2.46%
power                           60.0 mW      59.6 mW
placed cells                    49,847       49,956
cell area                       7,294 um2    7,314 um2
utilization (sign-off)          69.1%        69.2%
die area                        13,997 um2   13,997 um2
=============================== ============ ============

Lines of the S13 report (``build/signoff/dmap_compact``):

::

    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  slack        42 of 42 items passed, 165 s
    PASS  lvs          7 of 7 items passed, 167 s
    PASS  routing      6 of 6 items passed, 480 s
    PASS  bench        16 of 16 items passed, 1307 s
    PASS  coverage     3 of 3 items passed, 1366 s
    PASS  drc          3 of 3 items passed, 1377 s
    PASS  equiv        6 of 6 items passed, 1433 s
    PASS  mutants      2 of 2 items passed, 1588 s
    PASS  ir           2 of 2 items passed, 1621 s
    SIGNOFF PASS dmap_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The drop of 2.46% is close to the plan's estimate for the SRAM clock
buffers (2.48%), and under the 2.85% at which the plan moves the straps to
a 10 um pitch.

4 DRC windows
=============

Every window that holds a port pin or an SRAM pin must be checked by at
least one draw. ``scripts/drc_windows.py --pins`` lists them (51 of the
143 windows) and names the ports or SRAM that each holds. The report was
seen to fail on the record run's draw alone (36 windows, 7 of the 51).

The report took a cut for the window that held most of its V0 and V1
shapes. On the compact it named no window over an SRAM, because such a
window holds no cell of its own and its cut carries the taps and end caps
of the rows beside it. One cut of seed 402 held 403 V1 shapes in a strip at
x = 40.0 to 40.5 um, beside window (3,10), and none inside it. A cut is
now taken for the window at the middle of the span of its small shapes
(under 1 um), trimmed by 2% at each end. Every draw still maps its 36 cuts
to 36 windows, and the window of each cut changed only where an SRAM fills
it. The draws on release 1.2 were mapped by the old rule, and their folders
have been removed, so window (3,2) of release 1.2, which no draw reached
by that rule, may have been drawn.

The named draws D4 (seeds 401 to 460, ``make -j3 compact-drc-draws``) all
passed with no judged marker. With the record run's draw they reached 140
of the 143 windows and 48 of the 51 with port or SRAM pins.
``17_drc_windows.txt`` beside this record lists the windows of each draw.

=========== ================= =================
Draws       Windows checked   Pin windows
=========== ================= =================
S13         36                7
S13, 18     133               41
S13, 40     136               44
S13, 60     140               48
=========== ================= =================

The last twenty draws added four windows, all over SRAMs, and the draws
favour windows with cells. Three windows with SRAM pins were never drawn
and stay in the project row ``compact_drc_pin_windows``.

=========== ==================================================================
Window      Holds
=========== ==================================================================
(1,1)       pins of the history SRAM (``u_energy.u_history.u_macro``)
(3,0)       pins of table copy 1 and the scan_in and scan_out pins west of it
(5,9)       pins of the accumulator SRAM (``u_adapt.u_accum.u_macro``)
=========== ==================================================================

5 Release run
=============

The release run R4 (``signoff run signoff/dmap_compact.toml --release``) on
commit 2970850 ended in ``SIGNOFF PASS`` with 30 checks passed, the record
check among them (17 of 17 figures within their band of S13). At a release
only the design's own bench counts, and four control mutants of the draw
survive it (16 of 20, bar 14): the reset input of the clock-gate wrapper
inverted or held at 1 (mutants 94, 98 and 106) and ``u_adapt.carry_en``
held at 1 (103). The gating bench, which sign-off runs beside the design's
bench, catches them outside a release, as on release 1.2.

6 Continuous integration
========================

CI now builds the compact through placement beside release 1.0, with the
early sign-off, the floorplan check against the compact's 64% and the
equivalence of its placed netlist. ``make ci`` writes the time and result
of each step to ``build/ci_steps.txt``. CI7 (``.ci/run`` in a new clone of
commit 08e4d7c, empty HOME) passed in 905 s while the release run R4 and
two DRC draws loaded the machine. The layout steps run one after another in
one group, beside the function group and the two mutant draws.

=========================== ========= ===================================
Step                        Time (s)  Group
=========================== ========= ===================================
model-tests                 2         layout
layout-place                68        layout (release 1.0)
ci-early                    133       layout
check-floorplan             11        layout, with its self-test
ci-equiv                    27        layout
v12-synth                   14        layout
compact-place               53        layout
compact-early               133       layout
compact-check-floorplan     6         layout
compact-equiv-place         24        layout
ci-clip-mutants             412       draws
ci-version-mutants          395       draws
ci-function                 873       function
=========================== ========= ===================================

The function group (bench, coverage and the whole mutant draw) is the
longest, so the compact steps (230 s) add nothing to the total. A first
start of CI7 (CI7a) was stopped after a minute to add the step times.
After the step timer of ``make signoff`` and CI became one macro, CI8 on
commit 9e5bcc3 passed in 816 s on an unloaded machine.

7 Clean rebuild
===============

``make signoff`` in a new clone of commit 08e4d7c, with an empty ``build/``
and an empty HOME (C4), passed every step in 4,850 s. It rebuilt releases
1.0 and 1.1 to their recorded GDS and release 1.2 to the GDS, SPEF and
netlist of ``views/SHA256SUMS``, judged release 1.2 (``SIGNOFF PASS``, 30
passed) and ran its own checks, then built release 1.2c from the release
1.2 synthesis to the digests of ``views_compact/SHA256SUMS``, judged it
(``SIGNOFF PASS``, 29 passed), ran its own checks and proved it equivalent.
The lock check had nothing to compare in a clone outside the project
folder. The step times below are those that ``make signoff`` wrote to
``build/signoff_steps.txt``.

=================== ========= =========================================
Step                Time (s)  Result
=================== ========= =========================================
release-1.0         143       pass, GDS baa96010
release-1.1         87        pass, GDS c154af28
release-1.2         86        pass, GDS 4011e56a, SPEF and netlist
signoff-1.2         1,638     SIGNOFF PASS, 30 passed
checks-1.2          381       all 8 pass
compact-layout      117       pass, GDS a7f0c5dc, SPEF and netlist
signoff-compact     1,965     SIGNOFF PASS, 29 passed
checks-compact      432       all 8 pass, equivalence proved
total               4,850
=================== ========= =========================================
