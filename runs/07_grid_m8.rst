=====================================
Run 07: M8 straps in the power grid
=====================================

The grid of run 05 has M1 and M2 rails, M9 strap pairs every 20 um and a
four-column stack from every rail to each M9 strap of its net above it. M8
was left empty, because the grid generator dropped the stacks of every rail
under an M8 strap and then stopped on an unrepaired M2 channel (PDN-0179,
design review DR-16). The generator takes any grid shape on a layer between
the two joined layers as an obstruction, its own net's too, so a stack from
a rail to M9 cannot pass through an M8 strap of the same grid.

Three constructions were laid out from the committed synthesis netlist,
each in a trial folder of its own, and judged at global routing and by the
flow's own drop analysis, whose first step checks that every supply shape
is connected:

::

    make -o build/synth/dmap.synth.v layout-route LAYOUT_DIR=build/grid_X STAMPS=build/stamps_grid_X THREADS=4
    make -o build/synth/dmap.synth.v layout LAYOUT_DIR=build/grid_X STAMPS=build/stamps_grid_X THREADS=4
    signoff run signoff/dmap.toml -D layout=grid_X --only grid,ir,routing,drc -j 4 --out build/signoff-grid-X

Note that a new stamp folder has no synthesis stamp, so make would run
synthesis again into build/synth. The ``-o`` option keeps the committed
netlist. The unchanged grid was laid out the same way as a reference, and
its global routing report matched that of the signed-off layout exactly.

The flow's drop analysis ran on each routed database with the M8 and M9
resistances of the stage setup, at the SS corner with the default activity.
Each net was fed at 542 points, a 1.6 um square every 1.6 um along each of
its 23 M9 pin shapes, which stands for sign-off's feed over the whole pin
shapes. Its power (113 to 119 mW) is about twice the workload's, so only
the comparison between trials counts.

1 Constructions
===============

(a) Full-length straps over rails of their own net. The straps are 0.4 um
wide and lie in a second grid, built after the core grid, with the VSS
strap seven rows above the VDD strap (pitch 3.78 um). Every stack stays in
place and merges with the strap over its own rail. The grid joins each
strap to M9 at every strap of its net, and to its rail by one stack in the
middle of each rail run. The grid and sign-off checks passed, but the drop
did not improve, because each strap meets its rail only where the rail is
already stacked to M9, and at one more point. At every M9 column the strap
passes 0.05 um from the stack landings of the other net, which breaks the
deck's M8.S.6 and M8.S.8 rules (131 and 279 markers in the sampled
windows). Sign-off counts both among the rules that stock blocks break and
does not judge them.

(b) Straps in the core grid, with the stacks under each strap dropped and
its rail fed from M2 to M8 there. With the straps over rails of their own
net, the full-width rails connected. The grid stage then stopped:

::

    [WARNING PDN-0178] Remaining channel (43.9020, 111.5010) - (51.4740, 112.3290) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

All 83 channels lie between the SRAM columns, at x = 24.0 to 31.5 um and
43.9 to 51.5 um. The rails there have no M9 strap above them and are joined
by repair straps. The join from M2 to M8 makes M8 the generator's repair
layer for M2, and a horizontal M8 repair strap in these vertical channels
reaches no M9.

(c) Straps cut at every M9 column. The straps of (a) are built in a second
generator pass, with an M8 keep-out 0.5 um either side of the centre of
every M9 strap, so that no strap crosses a stack column. Each piece ends
0.54 um from the column centre, overlaps the M9 strap by 0.26 um and joins
it there if the nets match. Its rail gets one stack in the middle of the
piece, which is about halfway between two M9 pairs. The gaps between pieces
(1.08 um) and between strap rows (1.49 um) clear the deck's 1 um spacing
for M8 edges of 1 um and longer. The first layout left one M8.S.8 marker,
at the end of a short repair strap on M9 (x = 8.9 um, y = 76.4 um), so the
keep-out now also runs 1 um past the ends of each M9 strap (c2).

The figures of each attempt are listed below. Drops are in mV, worst and
average, from the flow's analysis. Global routing gave no overflow in any
trial, and the count is of gcell edges over the adjusted capacity.

======= ========= ========= ============= ============= ===================
Trial   Stacks    Gcell     VDD drop      VSS drop      Sign-off drop
        added     edges     (worst, avg)  (worst, avg)  (VDD, VSS)
======= ========= ========= ============= ============= ===================
none    0         5         53.7, 9.37    36.2, 8.90    2.76%, 2.74% (S7)
(a)     79        3         55.4, 9.64    39.1, 9.11    2.87%, 2.59%
(b)     \-        \-        \-            \-            grid stage stopped
(c)     867       7         43.5, 8.13    32.2, 7.47    2.86%, 2.47%
(c2)    872       4         56.6, 8.18    33.9, 7.56    3.00%, 2.47%
======= ========= ========= ============= ============= ===================

Every trial that was built kept all 2,464 stacks from the rails to M9 and
all 440 from the SRAM pins. Detailed routing ended with no violation in
each. Construction (c2) is kept in the flow.

2 Result
========

Sign-off on the c2 layout gave:

::

    PASS  grid         7 of 7 items passed, 56 s
    PASS  routing      6 of 6 items passed, 408 s
    PASS  ir           2 of 2 items passed, 600 s
          drop/VDD: 2.9953 % (at most 3), 21 mV at output3615 (133.596, 43.47)
          drop/VSS: 2.4723 % (at most 3), 17.3 mV at clkbuf_sram_43981 (46.386, 34.02)
    PASS  drc          3 of 3 items passed, 673 s
          note: 18411 markers lie in 15 rules that stock blocks break too, and are not judged

The figures of run S7 and of the c2 layout are compared below.

============================== ===================== =====================
Figure                         Before (S7)           After (c2)
============================== ===================== =====================
M8 strap pieces                none                  872, 6,147 um
stacks, rail to M9             2,464                 2,464
stacks, rail to M8             none                  872
via arrays, M8 to M9           none                  803
gcell edges over capacity      5 (6 tracks)          4 (4 tracks)
router violations              0                     0
DRC markers judged             0                     0
DRC markers of stock rules     15,775                18,411
static drop VDD                2.76% (19.3 mV)       2.995% (21.0 mV)
static drop VSS                2.74% (19.2 mV)       2.47% (17.3 mV)
average drop VDD, VSS          2.53, 2.38 mV         2.28, 2.07 mV
power (workload, TT)           61.6 mW               61.4 mW
signal wire length             230,275 um            227,002 um
setup, hold slack (flow)       +19.2, +12.3 ps       +12.6, +11.1 ps
============================== ===================== =====================

The straps lower the average drop by 10% on VDD and 13% on VSS, and the
worst VSS drop by about 2 mV. The worst VDD drop did not fall. It lies at the
east core edge, where the VDD rails run 17.5 um past the last VDD strap
(x = 116.4 um) to x = 133.9 um. The pieces in that gap can join only the
VSS strap of the last pair, so VDD gains nothing there, and the figure
moved with placement from trial to trial (2.86%, 2.87% and 3.00%). The
margin to the 3% limit is therefore only 0.005 points. A VDD strap nearer
the east edge would need a change to the M9 pattern, which this run did not
make.

3 Not checked
=============

Only the grid, ir, routing and drc groups of sign-off ran on the new
layout. Slack, electrical, power, LVS and the rest were not judged, and the
flow's own setup slack fell from +19.2 ps to +12.6 ps with the new
placement. The deck ran on 36 of the die's 168 windows.

4 East VDD strap
================

The integrated layout took one more VDD strap on M9, with its east edge
2 um inside the east core edge, so that the VDD rails east of the last pair
reach a strap of their own net within 2.8 um. The straps of the M8 pass
then join it too. The closing layout (sign-off run S9 on commit 64726e6,
which also has the register clones of run record 08) gave the figures
below.

============================== ===================== =====================
Figure                         M8 straps (c2)        c2 and east strap, S9
============================== ===================== =====================
static drop, worst rail        2.995% (21.0 mV)      2.35% (16.4 mV)
VDD supply pin shapes          23                    26
router violations              0                     0
DRC markers judged             0                     0
power (workload, TT)           61.4 mW               60.8 mW
============================== ===================== =====================

The worst drop now lies on VSS, near the centre of the die, and the VDD
drop at the east edge no longer binds. The grid, routing, IR, LVS and DRC
checks of the whole run S9 passed.
