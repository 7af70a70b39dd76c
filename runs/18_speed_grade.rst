==============================================
Run 18: speed grade bench, baseline and plan
==============================================

The speed grade ``dmap_fast`` runs the release 1.2 function with ``clk`` at
842 ps in the release 1.0 outline. Before its logic is restructured, its
bench must hold at 842 ps and catch what a restructuring can break. This
record covers the bench at 842 ps, three benches for restructured logic,
the function sign-off of the release 1.2 RTL at 842 ps, the baseline
layout, and the plan (DMAP soft demapper: specification, Section 16) with
its review. No RTL of any release changed.

1 Bench at 842 ps
=================

Sign-off's bench group on the release 1.2 sources at 842 ps passed 15 of 16
items. Every run passed (1,187.6 MBd, latency 139) except ``lookup``, which
stopped at its guard (SG1)::

    ERROR 24395733.5 ps: lookup: no cfg_clk edge between the time-out edge and the edge after it

A readback starts three clk edges after the cfg_clk edge that raises the
internal request, so the time-out edge ``w + 256`` is always 258 clk edges
after a cfg_clk edge. Whether a cfg_clk edge falls between ``w + 256`` and
``w + 257`` then depends on the period alone: it does at 941 ps (475.5 ps
after ``w + 256``) and does not at 842, 800 or 1,000 ps. No choice of start
edge changes that. A start during initialization would need a main reset,
which clears BIN, and the readback would then never time out.

The speed grade's bench patch (``eco/dmap_fast_bench.patch``, applied by
``make fast-src`` to a copy of the release 1.2 sources) holds ``cfg_clk``
low for longer in one cycle of each time-out trial, while the readback
waits, so that an edge falls midway between ``w + 256`` and ``w + 257``. A
second stretch after the trial's reads restores the phase. The guard stays,
and no stretch is taken at 941 ps. A sweep of all twelve runs over 27
periods from 0.80 to 1.00 ns found two more ties to 941 ps, both mended in
the same patch. The reset pulses counted from a rounded ``$time`` and met a
cfg_clk edge at 850 and 950 ps, and the test-mode releases in ``xreset``
came within 120 ps of a clk edge below 0.83 ns. The four-state reset bench
now takes ``+period_ns`` as well.

The runs are listed below (SG2 and SG3, commit 1e09ba1).

=================================== ====================== ==================================
Run                                 Release 1.2 bench      Speed grade bench
=================================== ====================== ==================================
sign-off bench group, 842 ps        15 of 16               16 of 16, 5.9 s of runs
both benches, four states, 941 ps   pass                   15 of 15 runs
both benches, four states, 842 ps   lookup fails           15 of 15 runs
lookup, 800 and 1,000 ps            fails                  pass
time-out also at the read edge      fails at 941 ps        fails at 941 and 842 ps
time-out one edge early             fails at 941 ps        fails at 941 and 842 ps
reset bench in four states, 842 ps  \-                     pass on RTL and 1.2 netlist
scan shift (10 ns)                  \-                     pass, 16 chains
=================================== ====================== ==================================

``make fast-bench-faults`` applies each time-out mutant to a copy of the
sources and passes only when ``lookup`` fails with the expected message::

    lookup_timeout_at_read   0.842 ns  fails: ERROR 24401733.5 ps: lookup: offset -116, cfg_ack at 736.5 ns of the trial, expected 740.5 ns (end at w + 257)
    lookup_timeout_early     0.842 ns  fails: ERROR 24401733.5 ps: lookup: offset -116, served 0, expected 1 (end at w + 257)
    release_1_2_bench        0.842 ns  fails: ERROR 24395733.5 ps: lookup: no cfg_clk edge between the time-out edge and the edge after it

The target itself failed on a patch that changes only a comment. The first
version of these targets built the bench with Verilator. The simulator runs
all of it in seconds in four states, so the targets now use the simulator,
and sign-off's own run (``make fast-bench``) stays the Verilator check.

2 Control edge bench
====================

The locked cases change no checked output when an access moves by up to 60
cycles, so they pass a field applied one edge late. ``dmap_edge_tb``
writes each field under an unbroken stream (BIN shift and offset, each of
the four priors, the rate, freeze for accumulation and for the table, and a
table preload), finds the edge ``w`` of the write from the handshake, and
holds the outputs to the model run with the write at ``w``. Two CLIP1 reads
per run must return exactly the count of their own ``w``, which places that
edge to the cycle. The generator refuses a case in which neighbouring edges
give the same outputs. The results are listed below (SG4, commit cafa2db).

============================== ================== ==================
Item                           941 ps             842 ps
============================== ================== ==================
ten runs                       10 of 10 pass      10 of 10 pass
sweep (8 phases, 3 shifts)     110 of 110 pass    110 of 110 pass
faults, one edge late or early 17 of 17 fail      17 of 17 fail
============================== ================== ==================

The reference model lets a BIN write reach pairs with ``t + 131 >= w``,
where the register effect table of the specification (Section 9.1) and the
release 1.2 RTL give ``t + 130 >= w``, because of the settings register
beside the quantizers. The locked cases never show it. The generator adds
that register in a subclass of the model, and the locked model is
unchanged. Run against the model as it stands, both BIN runs fail on
release 1.2::

    ERROR: bin_shift applied one edge late: outputs follow a write at edge 827

A review of the first version found that each field was changed once, in
one direction. Seven runs now write their field a second time in the other
direction, each write held to its own edge: BIN shift 17 to 18 to 17 and
offset 20 to 40 to 20, each prior raised and lowered, rate 1 to 7 after a
main reset on sawtooth traffic (raising the rate shows only on a pair that
would fire at the old rate), and a second preload. A miss is also checked
lane by lane. Five more faults fail as stated, so the 17 faults give 34 of
34 expected failures at the two periods (commit 5a1a7ae)::

    prior_lane1_late   ERROR 6449720: prior_1 0 to 300 in lane 1 applied one edge late: lane 1 follows a write at edge 537
    rate_raised_late   ERROR 15358080: rate 1 to 7 applied one edge late: outputs follow a write at edge 1416

Trial sign-off runs with the edge bench as an extra bench (SG10) passed
bench and coverage, and its mutant draw scored 30 of 30 and 20 of 20, the
same as without it. The two freeze faults of the scale unit bench, which
the locked bench misses, fail ``freeze_accumulate`` and ``freeze_table`` at both periods.
Their messages differ between the periods, so they are not among the
listed faults. The freeze runs still hold one direction each: the edge at
which setting freeze stops accumulation, and clearing it at the table
write, gave no case that the generator accepts. The rate and freeze runs
are held on lane 0, the only lane that adapts, and the preload wait behind
adaptation writes, readback timing and accesses near resets are left to
the locked bench.

3 Scale unit and LLR dimension benches
======================================

``dmap_scale_tb`` drives ``dmap_adapt`` with its accumulator macro. Every
(count, sum) pair that the specification allows (counts 2 to 128, sums 0 to
127 x count, 1,048,512 pairs) passes the scale unit in rounds of 128
firings back to back, against the formula of Section 8.2. Scenes ahead of
the stream build accumulator words from samples and check the fire test at
``2^rate - 1`` and ``2^rate`` for every rate and after a lowered rate, freeze
at its accumulate and table edges with changes in flight, and the
forwarding of pairs ``u - 1`` and ``u - 2``. ``dmap_llr_dim_tb`` passes all
256 inputs of one LLR dimension under 24 scales and 16 prior sets against
the model, with ties, halves and both limits counted. The runs are listed
below (SG5, commit d174e2f).

============================= ========== ======== ==========
Run                           Inputs     Time (s) Result
============================= ========== ======== ==========
scale unit, exhaustive        1,048,512  2.8      BENCH PASS
scale unit, sampled           8,573      0.2      BENCH PASS
LLR dimension, exhaustive     98,304     0.3      BENCH PASS
LLR dimension, sampled        3,584      0.04     BENCH PASS
============================= ========== ======== ==========

``make unit-bench-faults`` passed: the benches fail on all 12 hand-made
faults. The locked top-level bench misses five of them: a wrong quotient
for one rare pair, a narrow trial subtraction, a tie resolved the wrong way
on label bit 2, and freeze taken at the wrong edge for the accumulator
write or the table write. Sign-off takes the sampled runs as extra benches.
It mutates a flattened copy of ``dmap``, while these benches build their
unit from the RTL, so no sign-off mutant reaches them. They serve as the
proof of a restructured unit, not as mutant catchers. Trial configurations
with the unit benches as extra benches (SG9) passed bench and coverage, and
the draws scored 30 of 30 and 20 of 20 with seed 1, and 28 of 30 and 20 of
20 with seed 2, with or without the unit benches. The two survivors of seed
2 lie in ``dmap_llr_dim`` (``pair23[5]`` inverted and ``metric0[25]`` stuck
at 1). The LLR dimension bench catches the second as the fault
``llr_dim_metric_bit``, but its exhaustive run misses the first, which
shows only where two compared metrics lie within 32 of each other near a
decision boundary. Both stay listed as a project row. A count of 255, rate
0 and ``scan_en`` high are not driven at the unit.

4 Function sign-off at 842 ps
=============================

SF1 ran ``signoff run signoff/dmap_fast.toml --only
design,bench,coverage,mutants`` on commit 1e09ba1, with the speed grade's
bench and the three new benches as extra benches.

It passed every group in 757 s at 8 jobs::

    PASS  design       14 of 14 items passed, 23 s
    PASS  bench        16 of 16 items passed, 354 s
    PASS  coverage     3 of 3 items passed, 358 s
    PASS  mutants      2 of 2 items passed, 754 s
    figures: bench_latency_cycles=139 bench_lane_mbaud=1187.6

Lines reached 100.0% and branches 99.4%, both by the design's own bench
alone. The draw caught 30 of 30 mutants and 20 of 20 control mutants, and
the design's own bench alone 30 of 30 and 16 of 20, the figures of release
1.2 at 941 ps. No mutant was first caught by one of the three new benches,
since the design and gating benches run before them.

SF2 repeated the run on commit 849a35b, after the control edge bench gained
its second writes, at 4 jobs beside a clean ``make signoff``. It passed
with the same figures (bench 16 of 16, lines 100.0%, branches 99.4%,
mutants 30 of 30 and 20 of 20) in 1,519 s.

5 Baseline at 842 ps
====================

The baseline is the release 1.2 RTL synthesized against the 842 ps
constraints and laid out as a third block on the unchanged stage scripts,
in the release 1.0 outline and pins with the 504 spare cells of the compact
(``make fast-baseline``, commit 4d6fdd2, 4 threads). Synthesis gave 43,017
cells and 7,492.5 um2 against 41,580 and 7,339.1 um2 at 941 ps. The layout
ran from floorplan to GDS in about 4 minutes and routed with no violation.
The early sign-off on its placement passed (lock, placement, constrained,
sdc, exceptions), the floorplan check read 58.24% after cloning, and the
placed netlist was proved equivalent to its synthesis and that to the RTL.

The routed release 1.2 layout, synthesized for 941 ps, was timed at 842 ps
on its sign-off parasitics (SG8). The table gives the worst setup slack at
SS by class of run record 6, plus the clock-gate enables and scan inputs,
with failing endpoints in brackets, on that layout and on the baseline
placed (estimated parasitics, ideal clocks, SG6) and routed (sign-off
parasitics, SG7).

=========== ================== ============== ============== ============
Class       Release 1.2 layout Baseline,      Baseline,      Hold at FF,
            (ps)               placed (ps)    routed (ps)    routed (ps)
=========== ================== ============== ============== ============
product     -78.9 (147)        -4.3 (3)       +21.7          +20.7
metric      -74.2 (324)        -12.2 (45)     +25.1          +23.1
minimum     -77.0 (1,314)      +12.4          +28.6          +32.3
difference  -76.3 (105)        +5.8           +24.5          +21.0
output      -49.0 (66)         +28.7          +43.4          +29.5
sram_read   +260.4             +316.0         +246.5         +176.8
window_loop -43.5 (9)          -8.6 (7)       +28.4          +26.1
adaptation  -78.6 (425)        -19.1 (3)      +24.8          +15.4
sym_ports   +94.6              +293.7         +146.8         +20.2
llr_ports   +142.5             +209.0         +234.6         +46.6
control     +31.7              +151.4         +154.0         +9.7
clock_gate  +17.2              +233.2         +94.8          +103.4
scan_input  +132.7             +309.0         +145.4         +11.2
all         -78.9 (2,424)      -19.1 (58)     +21.7          +9.7
=========== ================== ============== ============== ============

Every class of the release 1.2 netlist moves by the 99 ps of the shorter
period, so the gains it would need are 78.9 ps (product), 78.6
(adaptation), 77.0 (minimum), 76.3 (difference), 74.2 (metric), 49.0
(output) and 43.5 (window loop). The adaptation and output figures lie 2.4
and 1.6 ps under the estimates taken from the release 1.0 layout. The
table read keeps 260 ps, an estimate on the typical-only SRAM view. At
least 34 of the 2,424 failing endpoints lie in no class.

Synthesis for 842 ps recovers all of it. The routed baseline meets 842 ps
with the margin of the releases and no change to logic or flow. Sign-off
judged it in two runs on commit 4d6fdd2. S14s (``--only
slack,clocks,electrical``) passed all three groups::

    setup_slack_ns 0.021728   hold_slack_ns 0.009702   clock_skew_ns 0.025759   port_skew_ns 0.016322

S14p (every layout group) passed 15 groups, with 66.83 mW on the workload
at TT and a static drop of 1.98% on VDD and 2.49% on VSS. The baseline
against release 1.2 is listed below.

======================== ================= =================
Figure                   Release 1.2 (S11) Baseline (S14)
======================== ================= =================
setup slack, SS          +20.1 ps          +21.7 ps
hold slack, FF           +9.6 ps           +9.7 ps
synthesized cells        41,575            43,017
placed cells, final      49,643            51,758
utilization, final       60.46%            61.87%
SLVT share, final        18.3%             20.7%
clock latency, SS        259.9 ps          282.7 ps
clock skew               27.6 ps           25.8 ps
power, TT workload       59.9 mW           66.83 mW
static drop VDD, VSS     1.90%, 2.32%      1.98%, 2.49%
======================== ================= =================

Once the benches were final, the whole run S15 (``signoff run
signoff/dmap_fast.toml``, commit e3aaf57, 1,993 s at 8 jobs) judged the
baseline with the speed grade's bench and the three new benches. Every
check passed but ``record``, which can't pass before the first run with
``--record``::

    PASS  gatesim      24 of 24 items passed, 1616 s
    PASS  rtl          7 of 7 items passed, 1721 s
    PASS  mutants      2 of 2 items passed, 1980 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dmap_fast: run once with --record, and commit it
    SIGNOFF FAIL dmap_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

No run with ``--record`` was made, since the speed grade is not yet a
release and its figures are not to be held by the record check before its
own job. The project's own checks (stage band, fanout, clock arrival,
utilization, scan flush of its chains, four-state run of its netlist,
timing models) were not run on the baseline, and it has no hand-off views.
Paths that touch an SRAM rest on the typical-only view.

6 Plan and review
=================

Section 16 of the specification was written from these figures and
reviewed by a reviewer who had only the requirements, the plan and the
limits. The twelve findings SP-1 to SP-12 (one high, five medium, six low)
are in design review Section 5, with the job's own findings SR-1 to SR-5.
Each was fixed in the plan before this landed. The highest was the sizing
rule: a change was sized to land its class between +20 and +50 ps, but the
gains were 50 to 200 ps for a class that had dropped below +15 ps, so a
changed stage broke the band and lost its change. The plan now gives the
faster stage back to the sizer.

Because the baseline closes, the plan makes the baseline's full sign-off
the first step of the next job, and the unit changes apply only to a class
that misses its pass figure.

7 Review items of release 1.2c
==============================

The compact job's own five findings now carry CJ-1 to CJ-5 in design review
Section 4, each with its run. ``make signoff`` stops at once when
``build/`` has less than 10 GB free, since a clean run (C4) left 6.1 GB
there::

    signoff: STOP only 111 GB free under build/, a whole make signoff needs 500 GB; remove old trial folders first

That line is the guard failing on a bar of 500 GB. The 60 DRC draw
folders of run record 17 (17 GB), whose windows are recorded in
``runs/17_drc_windows.txt``, and 25 older trial and scratch folders were
removed.

8 Clean rebuild
===============

``make signoff`` in a new clone of commit dbed4e1, with an empty
``build/`` and an empty HOME (C5), passed every step in 5,081 s. It
rebuilt releases 1.0, 1.1 and 1.2 to their recorded digests, judged
release 1.2 with the split sign-off settings (``SIGNOFF PASS``, 30
passed), ran its own checks, built release 1.2c to its digests, judged it
(``SIGNOFF PASS``, 29 passed), and passed its own checks and equivalence
proof. The step times are listed below.

=================== ========= ========================================
Step                Time (s)  Result
=================== ========= ========================================
release-1.0         182       pass, GDS digest of release 1.0
release-1.1         96        pass, GDS digest of release 1.1
release-1.2         88        pass, GDS, SPEF and netlist digests
signoff-1.2         1,664     SIGNOFF PASS, 30 passed
checks-1.2          461       all own checks pass
compact-layout      137       pass, digests of release 1.2c
signoff-compact     1,988     SIGNOFF PASS, 29 passed
checks-compact      465       own checks pass, EQUIVALENT
=================== ========= ========================================

The disk guard printed ``signoff: 106 GB free under build/`` and let the
run go on. SF2 ran beside it at 4 jobs, which lengthened both sign-off
runs by about a fifth against C4.

9 Continuous integration
========================

CI now judges the speed grade's function in place of release 1.2's: the
function group runs ``signoff run signoff/dmap_fast.toml --only
lock,design,bench,coverage,mutants`` after making the patched sources and
the cases of the new benches. Release 1.2's sources are locked, and ``make
signoff`` judges it whole. The second group keeps the two mutant draws of
release 1.2 and adds the long bench runs with their faults
(``fast-bench-periods``, ``fast-bench-faults``, ``edge-bench-sweep``,
``edge-bench-faults``, ``unit-benches``, ``unit-bench-faults``). The layout
group adds the speed grade's synthesis and placement, its early sign-off,
its floorplan check with the self-test, and the equivalence of its placed
netlist.

CI9 (``.ci/run`` in a new clone of commit d3343df, empty HOME) passed in
974 s. The step times that ``make ci`` wrote to ``build/ci_steps.txt`` are
listed below by group.

=========================== ========= ==========
Step                        Time (s)  Group
=========================== ========= ==========
fast-sources                19        function
ci-function                 926       function
ci-clip-mutants             394       draws
ci-version-mutants          423       draws
fast-bench-periods          10        draws
fast-bench-faults           3         draws
edge-bench-sweep            46        draws
edge-bench-faults           3         draws
unit-benches                6         draws
model-tests                 3         layout
layout-place                45        layout
ci-early                    128       layout
check-floorplan             13        layout
ci-equiv                    21        layout
v12-synth                   16        layout
compact-place               35        layout
compact-early               129       layout
compact-check-floorplan     7         layout
compact-equiv-place         25        layout
fast-synth                  15        layout
fast-place                  40        layout
fast-early                  132       layout
fast-check-floorplan        155       layout, with its self-test
fast-equiv-place            23        layout
=========================== ========= ==========

The function group is the longest. Its mutant check took 925 s against
about 870 s for release 1.2's, because each mutant also builds and runs the
three new benches.

After the control edge bench gained its second writes, its sweep took
longer, so the sweep and its faults moved to the layout group. CI10
(``.ci/run`` in a new clone of commit d5bdbc9, empty HOME) passed in 902 s.
Its function group took 866 s (25 s for the sources and 841 s for
sign-off), the draws group 845 s and the layout group 870 s, with the
edge sweep at 85 s and its faults at 3 s.

CI11 (commit a2e4ec0, after the review mend of the make files) passed in
1,132 s. Its function group took 1,098 s against 866 s in CI10 on the same
benches, with the other two groups within 40 s of CI10, so the margin to
20 minutes rests on the mutant check's run time, which varied by a quarter
between the two runs.

