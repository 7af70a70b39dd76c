==============================================
Run 14: release run and rebuild of release 1.1
==============================================

Release 1.1 is the ECO layout of run record 12 (E6), whose whole sign-off
run S10 on commit f8d3d49 ended in ``SIGNOFF PASS`` with 30 checks passed
and was recorded into ``signoff.csv``. The own checks on that layout (C10,
``make eco-checks``) all passed, and ``make eco-equiv`` proved its final
netlist equal to the release 1.1 synthesis and that to the release 1.1 RTL.
This record gives the release run, the CI run and the rebuild from a clean
clone.

1 Release run
=============

The run with the release bars was made on commit 525e51e, with the layout
of S10. Its changes after f8d3d49 touch documents, run records, the
sign-off record, the open-item file, two report scripts and their make
rules, and one comment of the ECO settings. That comment changed the
content of the ECO stage's inputs, so ``make`` ran the stage again, and it
wrote the same routed DEF (SHA-256 prefix 76664048)::

    signoff run signoff/dmap.toml --release -j 8 --out build/signoff-release11

It ended as below. Every figure equals that of S10, and the record check
compared them with ``signoff.csv``.

::

    PASS  frozen       4 of 4 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 94 (control): dmap_clock_gate.v:17: '~rst_n' inverted ...
          note: survivor 98, 103, 106 (control): clock-gate reset and enable terms
    PASS  record       17 of 17 items passed
    figures: bench_latency_cycles=139 bench_lane_mbaud=1062.7 synth_cells=41551
             cell_area_um2=7277.9 power_mw=59.896 setup_slack_ns=0.020082
             hold_slack_ns=0.009591
    SIGNOFF PASS dmap: 31 passed; not applicable: antenna, levels, faults

At a release only the design's own bench counts, so the four clock-gating
mutants that only the gating bench catches survive there, as in release 1.0
(run record 11): 16 of 20 control mutants, against a bar of 14. With the
gating bench, S10 scored 30 of 30 and 20 of 20.

2 Continuous integration
========================

``.ci/run`` ran in a new clone of commit 525e51e with an empty HOME and an
empty ``build/``, beside the release run, and passed in 21 minutes. It ran
the model tests of both releases, the function checks of release 1.1
(bench, coverage, mutants: 30 of 30 and 20 of 20), the mutant draw from the
clip logic and the control port (``signoff/dmap_clip.toml``, 10 of 10
items), the release 1.0 flow through placement with the early sign-off and
the floorplan check (54.98% and 56.19%), and the equivalence of the placed
release 1.0 netlist (``EQUIVALENT``).

3 Clean rebuild
===============

``make signoff`` was run in a new clone with an empty ``build/``. The first
try, on commit 459e752, built both layouts and passed the release 1.0
digest check, but sign-off failed on gatesim, size, equiv and record::

    error synth/build: files.synth: there is no file build/eco/synth/dmap.synth.v
    SIGNOFF FAIL dmap (not signed off): 26 passed; failed: gatesim, size, equiv, record

The ECO layout does not read the release 1.1 synthesis, since its logic is
synthesized alone, so nothing built it. ``make eco-layout`` now builds it
too (commit 557f2ca). The second try, in another new clone of 557f2ca, took
36 minutes and ended as below.

::

    final.gds: OK                      (release 1.0 GDS against eco/dmap_1_0.sha256)
    SIGNOFF PASS dmap: 30 passed; not applicable: lock, antenna, levels, faults
    checks: PASS all 8 project checks

The rebuilt layouts are byte-identical to the ones signed off. The release
1.0 GDS has SHA-256 prefix baa96010 and the release 1.1 GDS c154af28, which
is also the GDS of S10 and of the 25 DRC draws. The release 1.1 DEF has
76664048 and the SPEF fe56d8cc. Every committed view except the GDS equals
the rebuilt one, and the committed GDS expands to the rebuilt GDS. The lock
was not compared in the clone, which lies outside the project's folder.

4 Not run
=========

A rebuild at another thread count, further DRC draws for the seven ECO
windows that no draw reached (run record 13), and a trial of spare flops
were not run.
