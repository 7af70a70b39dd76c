==============================================
Run 20: release 1.2p, the low-power grade
==============================================

Release 1.2p is the low-power grade ``dmap_low_power``: the release 1.2
function at 941 ps with each SRAM port clock of the two table copies and
the accumulator gated by its own enable, laid out again in the release 1.0
outline. The plan is in the specification (DMAP soft demapper:
specification, Section 17). This record covers the RTL change, the layout
and its clock tree stage, the sign-off with ``--record``, the own checks,
the new benches, the views and the DRC windows, and the items carried from
the review of release 1.2f.

1 Change and layout
===================

The RTL change is one patch of the grade (``eco/dmap_low_power.patch``)
on a copy of the release 1.2 sources. The SRAM wrapper takes a parameter
``GATED`` and two clock gates, set for the table copies and the
accumulator, and the look-ahead and history keep the free clock. Every
rule of the grade reads the patched copy ``build/low_power/src``.
``build/low_power/src_changes.txt`` lists the files that differ from
release 1.2 with both digests, and the synthesis writes the digest of
every file it read to ``build/low_power/synth/rtl_read.txt``, failing
unless each changed file was read as patched::

    rtl/dmap_adapt.v 7dcab0ff7f964c2c 7bf0460b898f7d68
    rtl/dmap_energy.v 4720ac54ee981789 89e8708a7795e997
    rtl/dmap_lookahead.v 618932258a4bff18 8d82a51b34f1d0ad
    rtl/dmap_sram_2p.v 1f5ef8d8fe323de5 281034106da85ad3
    rtl/dmap_table.v 36854eea77e38743 458d9329c12db662
    tb/dmap_gating_cases_tb.sv f2840aba64e280c2 4b651793f72f535c
    tb/dmap_gating_tb.sv 9e896166cebc890a e18ef39158cc6cb0

Synthesis gave 41,514 cells with 46 clock gates, six more than release
1.2, each under its RTL name (``u_table_gen[0].u_table.u_sram.g_gated.
u_rclk_gate.u_icg`` and so on). The layout L1 took the shared stage
scripts with the grade's settings (start target 57%) and its own clock
tree stage, which keeps each gated pin behind its gate (specification,
Section 17.5). The flow reported after the ECO stage a setup slack of
+6.7 ps and a hold slack of +9.2 ps, with no overflow and no router
violation. The clock tree stage printed each gated pin with its gate::

    Clock: u_adapt.u_accum.u_macro/rclk behind u_adapt.u_accum.g_gated.u_rclk_gate.u_icg from clknet_5_3__f_clk, beside clkbuf_leaf_43_clk (37.9 um)
    Clock: u_energy.u_history.u_macro from clknet_5_9__f_clk, beside clkbuf_leaf_73_clk (7.4 um)

P6 ran sign-off's slack, clocks, electrical, power and IR checks on L1
(``make low-power-slack``; the message of commit 613751b calls it P5, a
number that an earlier run already had): all passed, with 49.69 mW against the goal of
53.9 mW. Its first start failed at once, because its make streamed the GDS
while the layout's own make was still streaming it. The GDS was removed
and streamed again alone before P6 ran. The first layout was kept, and its
views were committed.

2 Sign-off with --record
========================

S17 ran ``signoff run --record signoff/dmap_low_power.toml -j 8`` on commit
e4fa03d. It ended in ``SIGNOFF PASS`` with 29 checks passed, in 3,206 s::

    PASS  rtl          7 of 7 items passed, 3205 s
    PASS  mutants      2 of 2 items passed, 2016 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmap_low_power: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run added 15 rows for ``dmap_low_power`` to ``runs/signoff.csv`` and
left the rows of ``dmap``, ``dmap_compact`` and ``dmap_fast`` as they were:
``git diff runs/signoff.csv`` shows 15 added lines and none removed. The
proof of the netlist against the RTL (``rtl``) took 3,205 s, against 1,721 s
for release 1.2f. The main figures are below, beside release 1.2 (S11).

============================ ============== ==============
Figure                       Release 1.2    Release 1.2p
============================ ============== ==============
setup slack, func SS         +20.1 ps       +16.1 ps
hold slack, func FF          +9.6 ps        +8.5 ps
setup slack, shift SS        +7.67 ns       +7.70 ns
lane throughput              1,062.7 MBd    1,062.7 MBd
latency                      139            139
synthesized cells            41,575         41,514
placed cells                 49,643         50,079
cell area                    7,277.9 um2    7,311.8 um2
power, TT workload           59.90 mW       49.69 mW
energy per symbol            28.2 pJ        23.4 pJ
static drop, VDD / VSS       1.90% / 2.32%  1.29% / 1.96%
mean clock arrival at SS     259.9 ps       258.8 ps
clock skew at SS             27.6 ps        25.1 ps
DRC markers judged           0              0
============================ ============== ==============

The power by part is below. The macro figure holds the 1.2 mW that the
limits add to each macro.

============== =========== ============
Part (mW)      Release 1.2 Release 1.2p
============== =========== ============
internal       43.79       33.62
switching      9.39        9.35
leakage        0.73        0.72
clock network  4.16        4.32
sequential     10.76       10.79
combinational  9.68        9.57
macros         35.30       25.01
total          59.90       49.69
============== =========== ============

Each table copy's macro fell from 5.86 mW to 1.21 and 1.24 mW, the
accumulator's from 5.86 to 4.84 mW, and the look-ahead and history stay
at 5.86 and 5.87 mW. The saving of 10.21 mW is 0.13 mW short of the
plan's estimate (10.36 mW for the pins less 0.02 mW for the gates). It rests on the kit's SRAM view, which charges
each clock pin at every edge whatever the enables, so a compiled SRAM
whose view charges a disabled edge less would show a smaller saving.

At a release only the design's own bench counts for the mutant bars. The
draw of S17 caught 30 of 30 and 20 of 20 with every bench, and the
design's bench alone caught 15 of the 20 control mutants (bar 14). Four of
the five that it misses are the gating mutants that releases 1.2 and 1.2f
also leave to the gating bench. The fifth (94) holds the reset term of the
read gate of table copy 1 at zero. It changes no port, because the macro
does nothing at an edge where its enables are low, and the locked gating
bench catches it (``dmap_gating_tb.test=scan``), as does the SRAM clock
bench at every reset edge. No gate enable mutant survived the draw.

3 Own checks and equivalence
============================

C14 ran ``make low-power-checks`` on the S17 parasitics, with
``constraints/dmap_func.sdc`` and the start target of 57%::

    fanout: PASS worst register drives 21 sinks, limit 24
    vt: PASS SLVT share 18.12%, limit 28%
    balance: PASS stage slacks within 29.3 ps, band 50 ps
    clocks: PASS SS port registers within 30.0 ps of the mean arrival
    clocks: PASS FF port registers within 30.0 ps of the mean arrival
    utilization: PASS start 57.43% (target 57%, 56% to 59%), final 60.70%
    scan: PASS 16 chains, 8295 flops, 804 shifts, each as recorded
    xstate netlist: PASS every control output known after each reset

The timing model check failed at SS in both modes::

    timing_model: func SS largest difference -9.3 ps at llr setup, model llr_data[141] fall against flat llr_data[141] fall
    timing_model: FAIL func SS llr setup differs by -9.3 ps; func SS cfg_out setup differs by -8.0 ps, bound 8.0 ps

The same check with the flow's own extraction on the flat side found the
model within 0.8 ps, so the gap lies between the two extractions, as on
release 1.2f (Section 6). The views of the grade are therefore written
from sign-off's extraction of the layout (Section 5).

``make low-power-equiv`` proved the final netlist against the grade's
synthesis with its clone hints, and that synthesis against the grade's RTL:
EQUIVALENT in both jobs. ``make low-power-gate-checks`` passed: every gated
pin leads through one BUFx6f to its own gate and the look-ahead and history
pins to the tree (the check fails on a copy with one gated pin moved to
the free clock, and on release 1.2's netlist on all six pins), and the
SRAM clock bench passed its seven runs on the final netlist.

4 Benches
=========

The locked gating benches fail on a gate without a rule, so the grade
adds rules for the six new gates in its own bench patch
(``eco/dmap_low_power_bench.patch``, 50 lines added, none removed):
the accumulator read gate follows the existing accumulated-pair rule, and
three new kinds cover a table copy's read (lookup or readback), its write
(initialization, adaptation write or preload) and the accumulator write.
Releases 1.2, 1.2c and 1.2f run the locked benches without it. Sign-off's
design and bench groups (SG13) run the design's bench alone, so the extra
benches were judged in its coverage group (SG14), where every run of both
patched gating benches and of the SRAM clock bench passed, at 100.0% of
lines and 99.4% of branches.

The SRAM clock bench (``tb/sram_clock_bench.rst``) counts pulses at both
clock pins of each macro against the port's enable, the main reset and
``scan_en``. Its seven runs pass on the RTL and on the final netlist, and
its four faults fail (a read gate without the readback term, a write gate
without the preload, a write gate held open and read gates that ignore
``scan_en``). On the workload the ports pulsed at these shares of the
4,946 edges after reset, the same on RTL and netlist.

============ ======= =======
Macro        Read    Write
============ ======= =======
table copy 0 30.25%  6.59%
table copy 1 31.06%  6.59%
accumulator  80.87%  83.46%
look-ahead   100%    100%
history      100%    100%
============ ======= =======

The request fall bench (Section 7) runs on the release 1.2 and the
low-power RTL.

5 Views
=======

The views are in ``views_low_power/``. The abstract is byte-identical to
release 1.2's. The timing models and constraints are written from
sign-off's extraction, which ``make low-power-views`` takes from a run of
sign-off's parasitics check alone (``signoff run --only parasitics``, P7) and
holds for every corner. With the views written so, the timing model check
passed at SS and FF in both modes, with a largest difference of 1.1 ps
(setup of ``scan_out[15]`` at SS in shift) and 0.8 ps in func::

    timing_model: func SS largest difference -0.8 ps at llr setup, model llr_data[141] fall against flat llr_data[141] fall
    timing_model: shift SS largest difference +1.1 ps at cfg_scan_out setup, model scan_out[15] fall against flat scan_out[15] fall

The views script reads the new setting for every grade, and the speed
grade's views rebuilt byte-identical with it (7 of 7). ``make
check-release-1.2p`` holds the GDS, SPEF and netlist to
``views_low_power/SHA256SUMS``.

6 Timing model gap of release 1.2f
==================================

The check on release 1.2f names the arc that sets its 7.1 ps: the setup of
the ``cfg_out`` group at SS, where the model's worst port is
``cfg_rdata[27]`` and flat timing's is ``cfg_rdata[29]``. The late arc from
``cfg_clk`` to ``cfg_rdata[27]`` in ``dmap_ss.lib`` gives 321.1 ps at the
port load, and flat timing 327.2 ps after the derate. With the flow's own
extraction on the flat side the port is within 0.3 ps of the model, so the
gap comes from the two extractions (5.53 fF against 4.50 fF on the wire to
its output buffer). Port by port the model differs by up to 9.9 ps there.
The check now prints the port and edge of each side's worst path and the
largest difference, and its self-test still fails on both bad models. The
integration notes (Section 14.2) give the margin that a top should keep.

7 Request fall
==============

The interface description (Section 4.4) now states the outcome where a
control reset meets a waiting preload: the preload is written up to the
third clk edge after the request falls (``C + 3``) if no adaptation write
holds the table port, and is abandoned after it. The request fall bench
sweeps the first free edge from ``C`` to ``C + 5`` at five phases each
(30 trials) and holds each to that rule, on the release 1.2 and the
low-power RTL. Its two faults (the preload dropped at ``C + 3``, or written
at ``C + 4``) fail.

8 Compare mutant proof
======================

The level 0 against level 7 compare of the LLR dimension unit, with bit 5
of either operand inverted, was tried with the equivalence checker
(``tests/proofs/llr_dim_compare/README.rst``). On the whole design it was
undecided twice (budgets of 870 and 967 s), and on the unit with its
registers too (180 s). With the stage registers as wires and the level
scale equal to the scale, an assumption argued from the RTL, both mutants
are equivalent (15 to 26 s each). ``make llr-dim-compare-proof`` fails on
two bad inputs (the reachable ``pair23`` mutant, and the ``pair07`` mutant
with a free level scale).

9 Release run
=============

R6 ran ``signoff run signoff/dmap_low_power.toml --release -j 8`` on
commit 91e7d9e, the closing commit of the design and its records. It ended
in ``SIGNOFF PASS`` with 30 passed, the record check included, in about
2,880 s::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 1861 s
    PASS  rtl          7 of 7 items passed, 2872 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmap_low_power: 30 passed; not applicable: frozen, antenna, levels, faults

The ``rebuilt`` check compared the views written from sign-off's
extraction. At a release the design's own bench catches 15 of the 20
control mutants (bar 14), and the survivors are 94, 95, 101, 103 and 107
(Section 2).

10 CI
=====

CI now runs the low-power grade in place of the speed grade: sign-off's
function group and mutant draw on ``signoff/dmap_low_power.toml``, the
bench group with the request fall and SRAM clock benches added, and the
low-power grade through placement with the early sign-off, the floorplan
check and its self-test, and the placed-netlist proof. The speed grade's
function group, mutant draw and placement checks moved to the release
checks of ``make signoff``, with the unit proof of the compare mutants.
CI17 ran ``.ci/run`` in a new clone of commit f8ed175 with an empty HOME and
passed in 837 s, and CI18 on commit 87b04d7 (which changed only the tool
notes) in 733 s, both on a quiet machine. CI19 on commit 4acbb2c, after
the records of the release, passed in 647 s. The steps of the four groups are
below.

=========================== ======== ======== ======
Step                        CI17     CI18     Result
=========================== ======== ======== ======
model-tests                 3 s      2 s      pass
low-power-synth             17 s     16 s     pass
low-power-sources           30 s     33 s     pass
low-power-place             51 s     49 s     pass
low-power-early             166 s    165 s    pass
low-power-check-floorplan   7 s      9 s      pass
low-power-equiv-place       24 s     24 s     pass
fast-bench-periods          11 s     11 s     pass
fast-bench-faults           4 s      4 s      pass
unit-benches                10 s     11 s     pass
llr-port-bench              2 s      3 s      pass
gating-cases-bench          5 s      6 s      pass
request-fall-bench          3 s      2 s      pass
sram-clock-bench            4 s      4 s      pass
edge-bench-sweep            104 s    103 s    pass
edge-bench-faults           5 s      4 s      pass
ci-function                 653 s    609 s    pass
ci-mutants                  770 s    662 s    pass
=========================== ======== ======== ======

11 Clean rebuild
================

``make signoff`` now builds and judges release 1.2p after release 1.2f,
with its layout held to ``views_low_power/SHA256SUMS``, its whole run, its
own checks, its equivalence proof and the gated SRAM clock checks. C7 ran
it in a new clone of commit 4e4ebf0 with an empty ``build/`` and an empty
HOME. Every step passed in 9,822 s. The table gives each step's time and
result.

=================== ======== ======
Step                Time     Result
=================== ======== ======
release-1.0            155 s pass
release-1.1             63 s pass
release-1.2             46 s pass
compact-layout         148 s pass
fast-layout            194 s pass
fast-sources            54 s pass
low-power-layout       483 s pass
low-power-sources        0 s pass
signoff-1.2          1,919 s pass
checks-1.2             488 s pass
release-checks       1,635 s pass
signoff-compact      2,462 s pass
checks-compact         288 s pass
signoff-fast         2,024 s pass
checks-fast            319 s pass
signoff-low-power    2,943 s pass
checks-low-power       209 s pass
=================== ======== ======

Releases 1.0 to 1.2c and releases 1.2f and 1.2p rebuilt to their recorded
digests. The four whole runs ended in ``SIGNOFF PASS``: ``dmap`` with 30
passed, ``dmap_compact``, ``dmap_fast`` and ``dmap_low_power`` with 29
each, every one with its ``record`` check comparing 17 figures. The lock
check had nothing to compare in the clone, which has no lock beside it.
Every own check and equivalence proof of the four passed, and the release
checks passed with the speed grade's function groups and the proof of the
compare mutants.

12 DRC windows
==============

The deck runs on 36 of the die's 168 windows in each draw, and the windows
are mapped by the span of their shapes (run record 17). Every window that
holds a port pin or an SRAM pin was to be reached by the record run or a
named draw, or 60 draws made, on each grade.

D6 went on with the named draws of release 1.2f from seed 516. Draws 516,
518 to 522, 524 and 526 completed, 23 named draws in all with D5. Draw 517
failed before its deck ran, because two draws streamed the GDS of the speed
grade at once (the GDS was then checked against its digest, and matched),
and draws 523 and 528 were stopped to leave the machine to CI and their
folders removed. D7 made the named draws 601 to 609 of release 1.2p. A
first start of 602 and of 607 was stopped for CI and removed, and both were
drawn again later. Every completed draw passed with no judged marker.
``20_drc_windows.txt`` beside this record lists the windows of each draw.

========================== ================= =================
Draws                      Windows checked   Pin windows
========================== ================= =================
release 1.2f: S16, 15      149               41 of 54
release 1.2f: S16, 23      160               49 of 54
release 1.2p: S17          36                \-
release 1.2p: S17, 7       128               33 of 54
release 1.2p: S17, 9       135               36 of 54
========================== ================= =================

On release 1.2f five pin windows were not reached: (0,0) with scan and
``sym_data`` pins, (0,11) with ``sym_data`` pins, (1,0) and (3,0) with scan
pins, and (2,8) with pins of the look-ahead SRAM. On release 1.2p 18 were
not reached, listed below. The draws stopped at 23 and 9 to leave the
machine to the release run and the clean rebuild, so neither grade reached
60 draws. The last draws of release 1.2p added 2 to 4 pin windows each,
and the eight new draws of release 1.2f eight pin windows in all.

======= =======================================================
Window  What it holds
======= =======================================================
(0,0)   ``scan_in``, ``scan_out`` and ``sym_data`` pins
(0,1)   ``sym_data`` pins
(0,11)  ``sym_data`` pins
(1,0)   ``scan_in`` and ``scan_out`` pins
(2,0)   history SRAM pins, ``scan_in`` and ``scan_out`` pins
(2,3)   history SRAM pins
(2,11)  look-ahead SRAM pins
(3,0)   ``scan_in`` and ``scan_out`` pins
(4,9)   table copy 0 SRAM pins
(4,11)  table copy 0 SRAM pins
(6,10)  accumulator SRAM pins
(6,11)  accumulator SRAM pins
(11,0)  ``cfg_rdata`` pins
(12,0)  ``cfg_rdata``, ``scan_in`` and ``scan_out`` pins
(13,0)  ``llr_data``, ``scan_in`` and ``scan_out`` pins
(13,3)  ``llr_data`` pins
(13,9)  ``llr_data`` pins
(13,11) ``llr_data`` pins
======= =======================================================

They stay in the project rows ``fast_drc_pin_windows`` and
``low_power_drc_pin_windows``.

13 Open
=======

* The DRC draws of both grades are short of 60 and of every pin window
  (Section 12).
* S17's ``rebuilt`` check compared the views written from the flow's
  extraction. The views were rewritten from sign-off's extraction after
  it, and the release run R6 compared those (7 of 7).
* The ``test_mode`` run of the SRAM clock bench shifts 600 edges before
  each capture, more than the longest chain of this layout (548 flops).
* The proof of the compare mutants rests on an assumption argued from the
  RTL (Section 8).
