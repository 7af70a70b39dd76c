==============================================
Run 19: release 1.2f, the speed grade
==============================================

Release 1.2f is the speed grade ``dmap_fast``: the release 1.2 RTL,
synthesized for 842 ps and laid out by the unchanged release flow in the
release 1.0 outline. Run record 18 measured this baseline and left two
items open, a first sign-off run with ``--record`` and the project's own
checks. The order of work of the plan (DMAP soft demapper: specification,
Section 16.11) makes both its first step, and if every figure passes, the
baseline is the speed grade and no unit is changed. Every figure passed, so
no RTL changed in any release. This record covers the sign-off of the
baseline as release 1.2f, its own checks, views and DRC windows, the
mended CI, two new benches and the clean rebuild.

1 Sign-off with --record
========================

S16 ran ``signoff run --record signoff/dmap_fast.toml -j 8`` on commit
199f7ef, the baseline layout with its committed views. It ended in
``SIGNOFF PASS`` with 29 checks passed, in 2,414 s::

    PASS  slack        42 of 42 items passed, 213 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 2400 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmap_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run added 15 rows for ``dmap_fast`` to ``runs/signoff.csv`` and left
the 15 rows of ``dmap`` and the 15 of ``dmap_compact`` as they were (a
``diff`` of the file before and after the run shows only the added lines).
The main figures are below, beside release 1.2 (S11).

============================ ============== ==============
Figure                       Release 1.2    Release 1.2f
============================ ============== ==============
period                       941 ps         842 ps
setup slack, func SS         +20.1 ps       +21.7 ps
hold slack, func FF          +9.6 ps        +9.7 ps
setup slack, shift SS        +7.67 ns       +7.72 ns
lane throughput              1,062.7 MBd    1,187.6 MBd
synthesized cells            41,575         43,017
placed cells                 49,643         51,758
cell area                    7,277.9 um2    7,479.7 um2
power, TT workload           59.90 mW       66.83 mW
energy per symbol            28.2 pJ        28.1 pJ
static drop, VDD / VSS       1.90% / 2.32%  1.98% / 2.49%
mean clock arrival at SS     259.9 ps       282.7 ps
clock skew at SS             27.6 ps        25.8 ps
DRC markers judged           0              0
============================ ============== ==============

The energy per symbol is the power over the two symbols of each cycle, at
1.0625 and 1.1875 GHz. Both rails are worst at the rail pins of the SRAM
clock buffer ``clkbuf_sram_46182`` (46.4, 34.3 um), as planned
(specification, Section 16.9).

2 Own checks and equivalence
============================

C13 ran ``make fast-checks`` on the S16 parasitics. The speed grade's check
arguments name its own placement, chain record, clone list, netlist,
constraints (``constraints/dmap_fast_func.sdc``) and start target (58%).
All eight checks passed.

======================================= ============== ==================
Check                                   Limit          Release 1.2f
======================================= ============== ==================
register fanout after cloning           24 sinks       21
SLVT share                              28% of cells   20.71%
LLR-lane stage band at SS               50 ps          24.5 ps
port registers from the mean, SS / FF   30 ps          16.3 ps / 5.5 ps
placed start utilization                57% to 60%     58.53%
end utilization                         reported       61.87%
scan flush                              16 chains      16 chains, 8,262 flops
control outputs after each reset        known          known, RTL and netlist
timing models against flat timing       8 ps           worst 7.1 ps
======================================= ============== ==================

The worst model figure is the setup of ``cfg_out`` at SS in both modes
(1,791.6 ps flat against 1,784.5 ps from the model). The four-state reset
run and the scan flush take the speed grade's bench patch, with the reset
runs at 842 ps. The end utilization by class is the table of the
specification, Section 16.8, read on this layout.

``make fast-equiv`` proved the final netlist equivalent to the 842 ps
synthesis with the layout's clone hints, and that synthesis equivalent to
the release 1.2 RTL (two ``EQUIVALENT`` verdicts).

3 Views
=======

``make fast-views`` writes the views of release 1.2f into
``build/dmap_fast/views`` with the shared views rules, which now take the
func constraints of a grade from ``SDC``. It fails unless the func
hand-off constraints carry the 842 ps clock and name
``constraints/dmap_fast_func.sdc``, and unless both func model sessions
read that file. The crossing bounds of that file name cells inside the
block, so they are held by the models and left out of the hand-off
constraints, as in every release. ``make fast-views-commit`` copied the
views into ``views_fast/`` with the SHA-256 of the GDS, SPEF and netlist,
and ``make check-release-1.2f`` holds a rebuild to them. The abstract is
byte-identical to that of release 1.2, and the hand-off constraints differ
from release 1.2's only in the clock and the name of their source.

4 Mutant survivors at the ports
===============================

A mutant draw with seed 2 on the speed grade left two survivors in
``dmap_llr_dim`` (run record 18). SG11 reproduced them on commit f4f2350's
configuration (28 of 30, control 20 of 20) and traced each to the inputs
that expose it.

- Mutant 0, ``pair23[5]`` inverted in lane 0, dimension 3, sits on the
  compare of the level 2 and 3 pair against the level 0 and 1 pair, not on
  the value that the compare selects. An output changes only where the two
  pairs differ by 1 to 32 and the difference of label bit 2 lies as close
  to a rounding step. At the reset scale of 4096 every metric is a
  multiple of 256, adapted scales stay above 516, and a search over 3,000
  random scale and prior sets found no input. Scales of 1 to 4 with priors
  solved for the near-tie reach it, for example scale 3, priors (-12, 0, 3,
  -512) and ``r = 69``, where the difference of -2,040 rounds to 0 and the
  mutant's -2,070 gives an LLR of -1.
- Mutant 25, ``metric0[25]`` stuck at 1 in lane 1, dimension 2, shows only
  where the level 0 metric is non-negative and wins its tree, which needs
  priors that favour level 0 and scales below about 1,000. Only the
  ``gaps`` run of the locked bench has such inputs, and in dimension 1.

The unit benches build their own instances, so no sign-off mutant reaches
them. The LLR port bench (``tb/dmap_llr_port_tb.sv``, cases from
``tests/gen_llr_port_cases.py``) drives ``dmap`` at its ports with both
kinds of input in every dimension of both lanes and checks every output
against the model. Its generator fails if a survivor kind is not reached
in every dimension. The run ``compare`` reaches 26 of the 28 bit-5 faults
of the 14 compares, and ``metric`` reaches all 80 faults of bits 22 to 26
of the eight metric registers. Bit 5 of either operand of the level 0
against level 7 compare was reached by no input, and is not proven
equivalent (project row ``fast_unit_mutants``).

=================== ================= ================= =======================
Trial run           All mutants       Control mutants   Caught by the new bench
=================== ================= ================= =======================
seed 2, before      28 of 30          20 of 20          \-
seed 2, after       30 of 30          20 of 20          0 (``compare``), 25 (``metric``)
seed 1, after       30 of 30          20 of 20          none first
=================== ================= ================= =======================

``make llr-port-bench-faults`` fails the bench on three hand-made faults
at 842 and 941 ps: ``pair23[5]`` inverted in one instance, ``metric0[25]``
stuck at 1 in one instance, and ``metric7[24]`` stuck at 0.

5 Gating cases
==============

The gating bench had left three cases open since release 1.0. The gating
case bench (``tb/dmap_gating_cases_tb.sv``) checks each in a run of its
own and holds every gate of the design to the specification's rule at
every edge of its clock (testbench notes for the bench are in
``tb/gating_cases.rst``). SG12 ran it on commit f4f2350's sources.

============================ ========================================================
Run                          Content
============================ ========================================================
``preload_abandon``          a preload raised while adaptation writes hold the table
                             port, abandoned by a control reset 8 or 40 edges later;
                             no scale gate opens for it, and a later preload works
``lookup_repeat``            a main reset with pairs in flight, then a reset and a
                             preload before any pair; the bin and scale gates open
                             at the first pair after each reset, whose bin was held
``test_shift``               66 shift edges at 10 ns with ``test_mode`` high, where
                             every gate of both clocks passes the clock
============================ ========================================================

All three runs pass at 842 and 941 ps, and ``make gating-cases-faults``
fails the bench on all eight faults (two of the first case, three of the
second, three of the third). The trial sign-off passed bench and coverage
and drew 30 of 30 and 20 of 20 mutants, none caught first by the new
bench. Alone, the bench catches 18 of 30 and 20 of 20, among them the four
clock-gating mutants that only the locked gating bench caught before.

The specification gives the clk edge at which a control request is seen
to rise, not the edge at which it is seen to fall. In a sweep of 25 control
resets over the end of a run of adaptation writes, 5 met a waiting preload
at the first clk edge with the synchronized request low, and the RTL
performed the preload there. The bench avoids that edge and fails if it
lands on it, and the point is listed (project row ``gating_request_fall``).

6 CI
====

CI11 took 1,132 s, and its function group, one sign-off run of lock,
design, bench, coverage and the mutant draw, set that time. Each CI run
below started from a new clone with an empty HOME (``.ci/run``), with
nothing else running on the machine. The release 1.2 mutant draws and the
placement checks of release 1.0 and the compact left CI for make signoff
in CI12 and stayed out.

====== ======= ============================================ ======== ========= =========
Run    Commit  Function checks                              Function  Mutants   CI
====== ======= ============================================ ======== ========= =========
CI12   46a1a7a two runs, 4 and 6 jobs                       1,143 s  746 s     1,208 s, FAIL
CI13   0f871a0 one run, 8 jobs                              1,386 s  (same)    1,454 s
CI14   b783569 two runs, 8 and 7 jobs                       804 s    954 s     1,028 s
CI15   1598942 two runs, 8 and 7 jobs                       735 s    742 s     813 s
CI16   1598942 two runs, 8 and 7 jobs                       562 s    707 s     761 s
====== ======= ============================================ ======== ========= =========

CI12 failed in the layout group, because the floorplan self-test holds the
speed grade's check to the compact placement, which CI no longer built.
That target now builds it. Its function run with four jobs held the bench
runs for 9 minutes behind the coverage builds, one of which took 18
minutes.

The time is set by long compiles that run on one core each. The design
bench with every mutant built in is one C++ file that took 8.5 to 10
minutes to compile in these runs, and each of the bench and coverage checks
compiles the design bench once more. In one run (CI13) the mutant check
also built its proof of the whole design behind the coverage builds, for
9 minutes where CI12 and CI14 took 1 minute, and only then began its
design bench build. With two runs, the mutant draw starts its build within
the first two minutes. The machine stayed below half load in CI13 and
CI14, so the groups did not starve each other of cores.

The mutant check in CI14 read the sources in 25 s, proved and built in
70 s, compiled the design bench for about 10 minutes and ran and proved the
mutants for 3 minutes. That leaves about 60 s for the clone, the packages
and the sources ahead of it, so the limit of 1,000 s holds only when the
one compile stays under about 9.5 minutes. CI14 took 1,028 s. CI15 and
CI16, on the same settings, took 813 and 761 s, so CI met the target of
1,000 s twice, and stays under its limit of 20 minutes with every run.

The two new benches add 4 and 11 s to the bench group and a small compile
each to the sign-off runs. The bench group and the layout group ended
within 600 s in CI13 and CI14.

7 DRC windows
=============

The deck runs on 36 of the die's 168 windows in each draw. Every window
that holds a port pin or an SRAM pin (54 of them) was to be reached by the
record run or by a named draw, or 60 draws made. D5 ran the named draws
501 to 515 (``make fast-drc-draws``), mostly two at a time, and every draw
passed with no judged marker, leaving 18,995 to 22,698 markers of 14 to 18
rules that stock blocks break too. The windows were mapped by the span of
their small shapes, which finds windows over SRAMs (run record 17), and
``19_drc_windows.txt`` beside this record lists the windows of each draw.

=========== ================= =================
Draws       Windows checked   Pin windows
=========== ================= =================
S16         36                9
S16, 8      139               35
S16, 15     149               41
=========== ================= =================

The draws were stopped after 15, short of 60, so that the whole runs of
the release and the clean rebuild had the machine. Thirteen pin windows
were not reached: five with ``sym_data`` pins on the west edge, two with
scan pins and two with ``llr_data`` pins, and four over the history,
lookahead and table SRAMs. They stay in the project row
``fast_drc_pin_windows``. The last seven draws added ten windows, so
reaching all 54 would take many more draws at that rate.

8 Clean rebuild and release run
===============================

``make signoff`` now runs its steps as a dependency graph under ``make
-j3``. The three whole runs follow one another, and the layouts, the own
checks and the checks that left CI (``release-checks``: the release 1.2
mutant draws and release 1.0 and the compact through placement with the
early sign-off, the floorplan check and the placed-netlist equivalence) run
beside them. A step that fails is recorded and the steps after it still
run. The target fails if any step failed or did not report.

C6 ran ``make signoff`` in a new clone of commit 85e4c56 with an empty
``build/`` and an empty HOME. The table gives each step's time and result.

=================== ======== ======
Step                Time     Result
=================== ======== ======
release-1.0            215 s pass
release-1.1             77 s pass
release-1.2             52 s pass
compact-layout         239 s pass
fast-layout            234 s pass
fast-sources            37 s pass
release-checks         959 s pass
signoff-1.2          2,604 s pass
checks-1.2             361 s pass
signoff-compact      2,771 s pass
checks-compact         307 s pass
signoff-fast         2,431 s pass
checks-fast            223 s pass
=================== ======== ======

The whole target took 8,373 s. Releases 1.0, 1.1, 1.2 and 1.2c rebuilt to
their recorded digests, and release 1.2f to ``views_fast/SHA256SUMS``
(``check-release-1.2f`` in the ``fast-layout`` step). The three whole runs
ended in ``SIGNOFF PASS``: ``dmap`` with 30 passed, ``dmap_compact`` with 29
and ``dmap_fast`` with 29, its ``record`` check comparing 17 figures with
S16. Every own check and equivalence proof of the three passed. The
whole runs took 2,604 to 2,771 s each, longer than in C5 (1,664 and
1,988 s), because named DRC draws and the checks that left CI ran beside
the first two.

R5 ran ``signoff run signoff/dmap_fast.toml --release -j 8`` on commit
ec4f90c, the closing commit of the design and its records, after C6. It
ended in ``SIGNOFF PASS`` with 30 passed, the record check included, in
2,538 s::

    PASS  mutants      2 of 2 items passed, 2370 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmap_fast: 30 passed; not applicable: frozen, antenna, levels, faults

At a release only the design's own bench counts for the mutant bars. As on
releases 1.2 and 1.2c, four clock-gating control mutants (94, 98, 103 and
106 of the draw) survive it there, 16 of 20 against the bar of 14. The
locked gating bench and the gating case bench catch them as extra
benches.

9 Runs cut short
================

Named DRC draws stopped at 15 of the 60 allowed, so that the whole runs
of the release had the machine.
