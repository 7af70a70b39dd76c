=====================================================
Run 22: release 1.2.1f, the clone that the check lost
=====================================================

Release 1.2.1f, the speed grade, failed sign-off's rtl check in S20 (run
record 21): the check left the 85 register clones of its layout without a
partner. This record covers the probes that found the clone behind it,
the change of the cloning settings, the new layout and its sign-off, the
rebuild of the three other grades with the changed cloning script, the
port reset fault that the preload run catches, the DRC draws and what was
not run.

1 Probes
========

Each probe ran ``signoff run signoff/dmap_fast.toml --only rtl`` with its
own ``--out`` on a copy of the S20 layout in a folder of its own
(``-D layout=NAME``), one core each, uncommitted on commit e2b5e5f. The
copies were made by a scratch script on the S20 database, which is not
part of the project.

===== ================================================= ==================== ======
Probe Netlist                                           Result               Time
===== ================================================= ==================== ======
P12   final, the clone of ``u_energy.difference_sum``   PASS, 7 of 7         659 s
      bit 18 merged back into its register
P13   final, all 85 clones merged back                  FAIL, 67 registers   463 s
P14   after scan insertion, before cloning              PASS, 7 of 7         612 s
P15   after cloning, before placement and repair        PASS, 7 of 7         700 s
===== ================================================= ==================== ======

P12 changes one register's load and nothing else, and the check then
pairs the other 84 clones. P13 failed 67 registers
(``u_adapt.update_fire[0]`` and 66 more); the scratch merge of all
clones was not checked further, and P13 is not used. P14 and P15 show that
the clones as cloning makes them pass, so the loss comes from timing
repair after placement.

A search of the final netlist for gates whose inputs trace back, through
buffers and inverters, to both a register and one of its clones found
29 in release 1.2.1f. One of them, ``remap6691``, an AO22 that timing
repair rebuilt, takes ``difference_sum[18]`` from the register and, with
the other polarity, from its clone: it forms an exclusive-NOR of that bit
with another signal only where the two are equal. The other 28 are gates
of synthesis whose inputs cloning split between copies; the placed
netlist, before repair, holds them and one more, whose cone repair
rebuilt into ``remap6691``. The final
netlists of releases 1.2.1, 1.2.1c and 1.2.1p hold 29, 36 and 23 gates of
the second kind and none of the first, and the check paired their clones.
Why such a gate costs every pairing is not known; the record states only
what was seen.

2 Change
========

``flow/clone.tcl`` takes ``clone_excluded``, a list of name patterns of
registers that a block's settings keep from cloning; it is empty unless
the settings set it. The speed grade's settings keep
``u_energy.difference_sum[18]`` whole. Its sinks start no failing path,
and it was cloned only for its 22 sinks.

The first layout with that change, L6, cloned from 20 sinks as before
(84 clones). Sign-off's rtl check passed on it (P16, 7 of 7, 1,088 s), but
the own fanout check failed::

    fanout: FAIL 5 registers drive more than 24 sinks, worst 27

Five product registers (``product[23]`` of five lane dimensions) had 21
to 23 sinks at global placement, below the clone limit, and 25 to 27 in
the final netlist, since timing repair copies gates in their fan-out. The
compact outline met the same effect with a clone margin of 8 (run record
17), and the speed grade now takes it too: registers with more than 16
sinks are cloned.

3 Layouts
=========

The changed cloning script is an input of the cloning stage of every
grade, so each grade's layout ran again from that stage (L7).

===== ======= ========================================== ====================
Run   Grade   Stages                                     Result
===== ======= ========================================== ====================
L6    1.2.1f  all, clone margin 4, bit 18 kept whole     setup +14.8 ps, hold
                                                         +11.6 ps; fanout 27
L7    1.2.1   cloning to final                           GDS, SPEF and netlist
                                                         equal to the digests
L7    1.2.1c  cloning to final                           equal to the digests
L7    1.2.1p  cloning to final                           equal to the digests
L8    1.2.1f  all, clone margin 8, bit 18 kept whole     see below
===== ======= ========================================== ====================

``make check-release-1.2.1``, ``check-release-1.2.1c`` and
``check-release-1.2.1p`` passed on the L7 files, so the signed-off layouts
of S18b, S19 and S21 stand unchanged.

L8 cloned 174 registers into 213 copies (L4: 85 for 46). The flow's
figures after the final stage, with L4 of run record 21 for comparison:

===== ======== ========= ======== ================= ========== ========
Run   Setup ps Hold ps   TNS      Router violations Area um2   Clones
===== ======== ========= ======== ================= ========== ========
L4    +15.5    +11.7     0        0                 8,962      85
L8    +22.3    +12.9     0        0                 9,031      213
===== ======== ========= ======== ================= ========== ========

The same search found 43 gates of the second kind in L8 and none that
timing repair rebuilt. P17 ran the rtl check alone on L8 and passed (7 of
7, 973 s). The floorplan check (F2) read 56.65% for the floorplan's
netlist and 58.66% after cloning, within the 57% to 59% of the grade's
target.

4 Sign-off
==========

S22 ran ``signoff run --record signoff/dmap_fast.toml -j 8`` on commit
e29e55e.

It ended in ``SIGNOFF PASS``, 29 checks passed and 5 not applicable, in
3,315 s. Its rtl check passed all 7 items, with 201 of 26,252 compare
points resting on 64 random runs of 20,000 cycles::

    PASS  rtl          7 of 7 items passed, 3315 s
    SIGNOFF PASS dmap_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote the ``dmap_fast`` rows of ``runs/signoff.csv`` and left the other
grades' rows unchanged (checked in the diff). Against S20 on the first
layout:

=================== ========== ==========
Figure              S20        S22
=================== ========== ==========
Setup, func SS (ps) +24.4      +28.0
Hold, func FF (ps)  +10.9      +12.3
Hold, func SS (ps)  +39.9      +38.9
Setup, shift SS     +7.708 ns  +7.689 ns
Power, TT (mW)      66.15      66.91
IR drop, VSS        2.74%      2.75%
Placed cells        51,761     51,955
Cell area (um2)     7,475.3    7,544.0
Clock skew, SS (ps) 31.0       20.7
Mutants, all        29 of 30   29 of 30
Mutants, control    18 of 20   18 of 20
DRC judged markers  0          0
rtl                 FAIL       PASS
Verdict             FAIL (28)  PASS (29)
=================== ========== ==========

L8 has 128 more clones than L4, 68.7 um2 more cell area and draws 0.75 mW
more; the power was not broken down further. The three surviving mutants
of the control draw are those of Section 6.

5 Own checks, equivalence and views
===================================

C19 ran ``make fast-checks`` on L8 with the parasitics of sign-off's
extraction from the views step (``build/signoff/fast-parasitics``), which
the record run extracts again from the same layout. All 8 pass:

============== ===========================================================
Check          Figure
============== ===========================================================
xstate         every control output known after each reset, RTL and netlist
scan           16 chains, 8,388 flops, each as recorded
fanout         worst register 22 sinks (``difference_sum[18]``), limit 24
vt             SLVT 22.85%, limit 28%
balance        stage slacks within 28.7 ps, band 50 ps
clocks         port registers within 30 ps of the mean, SS and FF
utilization    start 58.96% (57% to 60%), final 62.32%
timing_model   within 0.4 ps of flat timing on every port group
============== ===========================================================

``make fast-equiv`` proved the final netlist EQUIVALENT to the 842 ps
synthesis with the layout's clone hints, and the synthesis to the RTL.
The views in ``views_fast/`` were written again from L8 and committed with
their GDS, SPEF and netlist digests; the abstract and the hand-off
constraints are unchanged, the timing models are new.

6 Port reset bench
==================

The third survivor of sign-off's control draw, the PORT_ACK branch that
repeats a held-back acknowledge sent to an unused state, was listed in
run record 21 as a miss of the split run. The preload run catches it: the
unused state returns to PORT_IDLE, which clears the repeat flag, so a cut
preload is performed again with the cleared PRE_LO and PRE_HI::

    ERROR 1251.7335 ns: preload: sweep 0: bin 28 reads 00000000_00000000 after the cut preload, expected the default word 10001000_10001000

It is now ``tests/faults/port_reset_ack_recovery.patch`` under
``make port-reset-bench-faults``, which failed the bench on all three
faults. The split run still passes on it, and
``tests/faults/missed_port_reset_ack_recovery.patch`` stays in the tree as
that run's miss. Sign-off's draws still count the three survivors, since
the port reset bench is not one of its extra benches.

7 DRC windows
=============

D9 added named draws of sign-off's DRC check on release 1.2.1 (seeds 705 to
712), on the new layout of release 1.2.1f (seeds 501 to 506) and on
release 1.2.1p (seeds 601 to 605), each
``make build/signoff-GRADE-drc-SEED/drc.done``, one or two at a time beside
the other runs, in 625 to 859 s each. Every draw passed. The windows reached, with each grade's
record run:

======== ====================== ============= ==================
Grade    Draws                  Windows       Port or SRAM pins
======== ====================== ============= ==================
1.2.1    S18b, 701 to 712       143 of 168    44 of 54
1.2.1f   S22, 501 to 506        122 of 168    27 of 54
1.2.1p   S21, 601 to 605        114 of 168    28 of 54
1.2.1c   S19                    36 of 143     9 of 51
======== ====================== ============= ==================

No draw found a judged marker. The pin windows of release 1.2.1 that no
draw reached lie on the west edge (``sym_data`` and scan pins), over the
SRAM pin columns, at the south edge's control pins and on the east edge
(``llr_data`` pins); ``make main-drc-windows`` lists them.

8 Release runs
==============

R7 ran ``signoff run signoff/dmap.toml --release -j 8`` on release 1.2.1
(commit 6ee173e, its own ``--out``, beside one DRC draw at a time), in
2,483 s. It ended in ``SIGNOFF PASS``, 30 checks passed, the record check among them:
all 15 figures of S18b within their bounds. At a release only the
design's own bench counts toward the mutant bars, and the control draw
then stands exactly at its bar::

    mutants control 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

The six survivors are the three clock-gate reset mutants and
``u_adapt.carry_en`` held at 1, which release 1.2 had too, and two of the
control port: ``port_again`` cleared at every edge and the PORT_ACK branch
sent to an unused state. The design's bench is locked, and the benches
that catch them are not counted at a release, so one more survivor of a
control change would fail the release bar.

R8 ran the same on release 1.2.1f (``signoff/dmap_fast.toml``, commit
6ee173e) after R7, and also ended in ``SIGNOFF PASS`` with 30 checks
passed, the record check holding the 15 figures of S22. Its control draw
left the same six survivors, 14 of 20 against the bar of 14. The release
runs of releases 1.2.1c and 1.2.1p were not run.

9 Clean rebuild
===============

CB1 cloned commit e29e55e into a new folder with an empty ``build/`` and
ran ``make``, which synthesizes and lays out the four grades and writes
their views: 2,288 s, beside the DRC draws. ``make check-release-1.2.1``,
``check-release-1.2.1c``, ``check-release-1.2.1f`` and
``check-release-1.2.1p`` then passed, so every GDS, SPEF and netlist
rebuilt to its committed digest, and all 28 view files equal those in
``views/``, ``views_compact/``, ``views_fast/`` and ``views_low_power/``.

10 CI
=====

CI23 ran ``.ci/run`` in a clean clone of commit b333dbc with an empty
HOME, alone on the machine, and passed in 1,103 s: ci-function 792 s,
ci-mutants 1,026 s, and the port reset bench with its three faults 9 s.

11 Not run
==========

- A clean ``make signoff``: CB1 rebuilt the layouts and views only, and the
  whole runs, own checks and equivalence proofs ran in the working build
  (S18b, S19, S21 and S22 on layouts whose digests CB1 matched). The
  release checks were not run.
- The release runs of releases 1.2.1c and 1.2.1p.
- More named DRC draws: 10 pin windows of release 1.2.1, 27 of release
  1.2.1f, 26 of release 1.2.1p and 42 of release 1.2.1c were reached by
  no draw.
- The port reset bench as an extra bench of sign-off, so that sign-off's
  draws would count its three faults as caught.
