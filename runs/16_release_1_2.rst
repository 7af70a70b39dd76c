===================================================
Run 16: sign-off, DRC draws and CI of release 1.2
===================================================

Release 1.2 is the VERSION register of run record 15, made in metal only on
the release 1.1 layout. The layout did not change after trial V4: every run
below judged the same GDS (SHA-256 prefix 4011e56a), DEF (9a74872e) and SPEF
(228e08b1).

1 Sign-off
==========

The first record run, S11a on commit fb60867, failed the design check and
was stopped::

    FAIL  design       13 of 14 items passed, 128 s
            fail bench/runs: 13 runs (at most 12)

The bench had gained a run ``testmode`` for one of the survivors of the
VERSION mutant draw (Section 3). Its trials now end the ``xreset`` run, and
both hand-made mutants still fail it. The record run S11 on commit 42aeca9
then passed::

    PASS  frozen       8 of 8 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 1290 s
    SIGNOFF PASS dmap: 30 passed; not applicable: antenna, levels, faults, record

Its main figures are given below against those of release 1.1 (S10).

==================== ============ ============
Figure               S10 (1.1)    S11 (1.2)
==================== ============ ============
setup slack, SS      +20.1 ps     +20.1 ps
hold slack, FF       +9.6 ps      +9.6 ps
hold slack, SS       +21.9 ps     +21.6 ps
IR drop, VSS         2.32%        2.32%
power                59.9 mW      59.9 mW
synthesized cells    41,551       41,575
placed cells         49,643       49,643
cells added          1,041        0
cells removed, moved 0, 0         0, 0
cells resized        0            0
nets rerouted        908          17
==================== ============ ============

The frozen check of S11 compared the layout with ``build/dmap_1_1/final.def``
with ``keep = ["base_layers", "pins", "pin_order", "outline"]`` and
``layers = ["M8", "M9", "V7", "V8"]``; all eight items gave 0 changes. The
hold slack at SS moved by 0.3 ps on the same path (``cfg_wdata[12]`` to its
input register), since the rewired address nets run near the ``cfg_clk``
tree.

The own checks C11 (``make v12-checks`` on the S11 parasitics) all passed:
fanout worst 24 (limit 24), SLVT 18.28%, stage band 32.8 ps, port registers
within 30 ps at SS and FF, utilization 56.48% at the start and 60.46% at the
end, 16 chains and 8,242 flops as the release 1.1 record gives them, no
unknown control output after any reset, and the four timing models within
6.4 ps of flat timing. ``make v12-equiv`` proved the final netlist
equivalent to the release 1.2 synthesis, with the release 1.0 clone hints,
and that synthesis to the release 1.2 RTL.

2 DRC draws
===========

The DRC check was drawn 40 times on the release 1.2 layout, with the named
seeds 301 to 340 (``make -j3 v12-drc-draws``, three draws at a time, 116
minutes in all). Every draw passed with no judged marker; each left 18,747
to 22,300 markers of 13 to 17 rules that stock blocks break too. The
coverage grew as below, and ``16_drc_windows.txt`` beside this record lists
the windows of each draw.

======== ================ =====================
Draws    Windows checked  Share of the die
======== ================ =====================
1        36               21%
5        111              66%
10       133              79%
20       143              85%
40       151              90%
======== ================ =====================

The rewired spares and the 17 changed nets lie in 12 windows, and the
draws reached all of them. Of the seven windows with release 1.1 ECO cells
that no draw on release 1.1 had reached, six were reached now: (1,10),
(3,1), (3,8), (12,11), (13,5) and (13,8). Window (3,2), at 29.4-39.2 um by
19.1-28.6 um over table copy 1 in the south, was reached by neither set of
draws and is the one window left in the project row
``drc_window_coverage``. Seventeen windows of the die were never drawn on
this layout, all at the die edges or over the SRAMs, where the weight is
lowest.

3 Mutant draws
==============

The main draw of S11 caught 30 of 30 and 20 of 20 mutants (the design's own
bench alone 30 of 30 and 16 of 20). The clip-count draw
(``signoff/dmap_clip.toml``, seed 0) caught 30 of 30 and 20 of 20.

On release 1.1 the clip-count draw with seed 1 had left two survivors: the
scan enable of the readback clock gate held at 0, and a readback time-out
at the read edge, which raises ``cfg_ack`` one clk edge early. The gating
bench now has a run with ``scan_en`` high, and the ``lookup`` run checks
the exact time-out edge and ``cfg_ack``. The same draw on the release 1.2
sources (commit ef88401) caught 30 of 30 and 20 of 20. Its mutant 18 is the
first of them (caught by the gating bench's ``scan`` run) and mutant 95 the
second (caught by ``lookup``); the release 1.2 sources hold one more
module, so the numbers moved. Clip count bits 23 to 31 stay out of reach of
a run in CI time, and the long stream of ``handshake`` reaches bits 16 to
22 (testbench notes, Section 2.1).

The VERSION draw (``signoff/dmap_version.toml``) failed at its first try
on commit 6c8efe6 for two reasons. Its keep list named ``dmap_clock_gate``
and ``dmap_sync``, which occur only inside kept modules, so the check found
no instance of them; they were taken off the list. And two mutants of the
top level survived, both in the release 1.0 wiring of the reset
synchronizers::

    survivor 2 (all): dmap.v:57: cfg_clk inverted at pin clk of u_reset_sync_cfg
    survivor 25 (all): dmap.v:50: test_mode stuck at 0 at pin test_mode of u_reset_sync_main

No run checked the exact edge that first registers a request after a
control reset, and no run raised ``test_mode``. The interface description
now gives both (DMAP interface, Section 5), and the ``xreset`` run checks
them. Each mutant was applied by hand to a copy of the RTL, and ``xreset``
failed on each (testbench notes, Section 6.3). The same draw in CI4 then
caught both (30 of 30). The keep list was changed twice, but not to remove
a mutant: first for the two modules that it could not find, and after CI4
because it kept the VERSION decode whole with the control block (Section
4).

4 CI time
=========

CI took 20 to 21 minutes on release 1.1, with every step in series. Each
step of ``make ci`` was first timed alone, on commit c6f2fa6 in a clean
clone (run CI3), while other runs loaded the machine; the times are below.

=========================== ========= ==================================
Step                        Time (s)  Note
=========================== ========= ==================================
model-test                  1
eco-model-test              27        release 1.1 model tests
ci-function                 748       bench 362 s, then the mutant draw
ci-clip-mutants             196
layout-place                46        release 1.0 through placement
ci-early                    118
check-floorplan, selftest   12
ci-equiv                    21
total                       1,169
=========================== ========= ==================================

The bench and mutant checks build the bench with Verilator each time, and
the build is most of their time, so the function checks and the two mutant
draws are independent and long, while the layout steps are short. CI now
runs three groups side by side under ``make -j3``: the function checks of
release 1.2 (6 jobs), the clip-count draw and then the VERSION draw (4 jobs
each), and the model tests with the release 1.0 placement flow (4 layout
threads). The thread counts are pinned on the make command line of
``.ci/run`` only, so the release layout stages keep ``LAYOUT_THREADS`` at 8
and both recorded digests stand.

========= ======= ========== =================================================
Run       Commit  Time (s)   Result
========= ======= ========== =================================================
CI4a      7a4103f 27         FAIL: two groups wrote the patched sources at once
CI4b      5ee2dcb \-         void: CI4a had not been stopped and shared its
                             folder
CI4       5ee2dcb 768        pass, clean clone, empty HOME
CI5       0a43f4c 653        pass, clean clone, empty HOME
========= ======= ========== =================================================

In CI4 the function group set the time: bench 321 s, then its mutant draw,
737 s in all. The two draws took 332 s and 309 s one after the other, and
the layout group three and a half minutes. The patched sources are now made
once, ahead of the three groups. CI4 exposed a fault of the VERSION draw:
its keep list held the control block, and with it the VERSION decode inside
it, so it drew only top-level mutants (all 30 caught). The draw now keeps
every module but the control block and the top level. In CI5 it drew two
mutants of the VERSION logic, the address compare and the select of the
read word, and caught all 30 (29 by the design's own bench, one by the
gating bench); the clip-count draw and the main draw caught 30 of 30 and
20 of 20 again. CI5 took 653 s (10.9 minutes) from a clean clone with an
empty HOME.

5 Clean rebuild and release run
===============================

``make signoff`` was run in a new clone of commit 0a43f4c with an empty
``build/`` and an empty HOME (C3, 2,008 s). It rebuilt release 1.0 and
release 1.1 from their sources, and both GDS matched their recorded
SHA-256 (``make check-release-1.0`` and ``make check-release-1.1``). It
rebuilt release 1.2 byte for byte: GDS 4011e56a, DEF 9a74872e and SPEF
228e08b1, as in S11. Its whole sign-off run ended in ``SIGNOFF PASS`` (30
passed; lock not applicable outside this machine's project folder, the
record check passed against S11), and all eight own checks passed. An
earlier clean rebuild of commit 42aeca9 (C3a) rebuilt the same bytes and
passed both digest checks. It was stopped at the start of its sign-off
run, because S11 was still running, and only one whole run was to run at
a time.

The release run R3 (``signoff run signoff/dmap.toml --release``) on commit
1b7157f ended in ``SIGNOFF PASS`` with 31 checks passed, the lock and the
record check against S11 included, and the same figures as S11::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmap: 31 passed; not applicable: antenna, levels, faults

At a release only the design's own bench counts for mutants, and the control
draw caught 16 of 20 (bar 14). The four survivors are the clock-gating
mutants that only the gating bench sees (three reset terms of clock gates
and the adaptation carry enable), as in release 1.1 (R2).

Not run: a rebuild at another thread count, LVS beyond sign-off's metal
trace (the kit has no LVS deck), and DRC on window (3,2).
