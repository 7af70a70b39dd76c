===================
Run 10: release 1.0
===================

Release 1.0 is the closing layout of sign-off run S9 (commit 64726e6). Two
more runs were made on it. The first was a sign-off run with the release
bars (``--release``) on commit 4bb6c8b, whose changes since 64726e6 touch
only the floorplan check, documents and run records. The second was
``make signoff`` in a new clone of commit 086a0a6 with an empty build
folder, which synthesized, laid out and signed off the design from committed
files and then ran the own checks.

1 Release run
=============

The release run (``signoff run signoff/dmap.toml --release -j 8``, folder
``build/signoff-release``) ended as below. At a release the clock gating
bench does not count, so coverage and mutants rest on the design's own bench
alone. It leaves the four clock-gating mutants 94, 98, 103 and 106 as
survivors (16 of 20 control mutants, against a bar of 14), and lines and
branches stay at 100.0% and 99.4%. ``signoff/pending`` held no row of a
sign-off check, so no check was open. The project's own rows for the open
items (DRC windows not drawn, typical-only SRAM views, gates the gating bench
leaves unchecked) were added to it after the run; sign-off does not judge
such rows.

::

    PASS  rebuilt      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 94 (control): rtl/dmap_clock_gate.v:17: '~rst_n'
          inverted, in the logic of u_lane_gen[0].u_lane.u_dim_gen[0].u_dim.clk_minimum
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dmap: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of run S9 (setup +17.6 ps, hold +9.6 ps, 60.78 mW),
and the record check found all 17 within 2% of ``runs/signoff.csv``.

2 Clean rebuild
===============

``make signoff`` in the new clone took 31 minutes on 8 threads and gave
``SIGNOFF PASS`` (29 passed; lock, frozen, antenna, levels and faults not
applicable, the lock because the clone has no locked copy beside it) and
``checks: PASS all 8 project checks``, with the figures of the table in the
README. The rebuilt layout and views are identical to the committed ones,
byte for byte.

============== ===================================================================
File           SHA-256
============== ===================================================================
final.def      b9ca135dd73fc0cc823c... (same in both builds)
final.gds      baa9601073c1545ea48fd1990a83cb148d645601ab3541272e5f954bd6cccbd4
final.spef     3d04778ea620333a43ad0e5601e8ca2e747f7deb7a5bc11bcda2efdd571b3194
views          the six files of ``views/`` compared equal with ``cmp``
============== ===================================================================

The GDS digest holds only since the final stream is written again without
time stamps (commit c9af85d and later). The SPEF carries no date.

3 Not run
=========

The release run and the clean rebuild used the flow's 8 layout threads, and
no rebuild at another thread count was tried. The DRC deck ran on 36 of the
168 windows in each of these runs. Its further draws are in run record 09.
