===================
DMAP design review
===================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from the
same documents. Each finding below gives the failing case, its severity, the
fix now in the specification (or the reason for none), and the test or run
that covers it. Bench runs are named as ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - After a main reset the history holds old words (X at power-up). The
       loop subtracts energies that were never added, so the window stays
       wrong for ever.
     - Leaving energies are forced to zero for entering pairs 0 to 124, and
       invalid centre pairs are written as zero (specification, Window and
       bin, History after reset).
     - ``smoke`` from power-up with X-filled memories; ``mreset``.
   * - DR-2
     - high
     - With every lane-0 symbol writing the table, lane 0 reads every cycle
       and a readback never gets a port, so the control port hangs.
     - Writes load the held word, so reuse depends only on the bin
       repeating; readback takes either copy's free port and times out after
       256 cycles with a status bit; the rate is at least 1 (DR-15).
     - ``table`` (readback under unbroken traffic at rate 1, time-out under
       changing bins); ``lookup`` (readback against the first lookup after
       a reset, control reset during a waiting readback and a waiting
       preload).
   * - DR-3
     - high
     - A main reset during the acknowledge crossing clears the read word,
       so the port acknowledges during reset with zero data.
     - The read word is never reset; rst_n is synchronized into cfg_clk and
       holds capture and cfg_ack off; a cut request is performed after
       release.
     - ``xreset`` (main reset in each cycle of a read and a write).
   * - DR-4
     - medium
     - Synchronous resets behind clock gates never act while the enable is
       low, so gated banks stay X after power-up.
     - Every clock-gate enable includes its domain's synchronized reset.
     - ``smoke`` and ``regs`` (reset with no traffic, registers read back);
       four-state reset simulation.
   * - DR-5
     - medium
     - After the rate is lowered, a bin with a large count is divided by the
       new 2^rate, giving a scale far too small.
     - The count travels with the sums and the scale unit divides by it.
     - ``adapt`` (rate lowered in mid-accumulation, table read back).
   * - DR-6
     - medium
     - A lane that reuses its held word in the cycle of a write to that bin
       sees the new scale a pair late.
     - Write-through into the held word; a write at edge w is used by every
       pair whose scale register loads at w or later.
     - ``adapt`` (constant bin at rate 7, LLRs bit-exact).
   * - DR-7
     - medium
     - A 7-bit error without scaling clips most samples at sigma 8 to 20, so
       the variance is underestimated.
     - The error is (r - a)^2 / 2 saturated to 127.
     - ``adapt`` (sigma 8, 14 and 20).
   * - DR-8
     - high
     - The table-read stage has far more slack than the lane stages, so a
       stage-balance band that includes it cannot be met.
     - The band covers the lane stages at edges t + 135 to t + 139 only.
     - Stage-balance script on the sign-off timing.
   * - DR-9
     - high
     - M8 straps parallel to the rails can only join them through via bars
       that wall off the vertical signal layers.
     - Rails are stacked to M9 under every M9 strap. Each M8 strap piece
       joins its rail by one stack in its middle, about every 20 um, and
       M9 under a strap of its own net (DR-16).
     - Grid and IR drop in sign-off; floorplan check.
   * - DR-10
     - medium
     - Tables far east squeeze the lanes into too little width.
     - Tables at about x = 32 um, the accumulator at about 52 um.
     - Density and congestion at global placement (run records).
   * - DR-11
     - medium
     - cfg_addr, cfg_write and cfg_wdata end only at clk-domain registers,
       so the input budget is never timed against cfg_clk.
     - They are registered on cfg_clk at the port and cross as held data
       under a one-period bound.
     - sdc, slack and crossings in sign-off.
   * - DR-12
     - medium
     - Initialization can still be running when the first lookups arrive.
     - Lookups return the default word while initialization runs.
     - ``mreset`` (symbols from the first accepted cycle).
   * - DR-13
     - high
     - Control accesses performed during initialization leave bins with
       mixed scales or read stale table contents, and the boundary depends
       on the clock phase.
     - The default scale is a constant, and every control access waits
       until initialization has ended.
     - ``mreset`` (access in the first cycle after release); ``xreset``.
   * - DR-14
     - high
     - The asynchronous assertion of a reset reaches the port registers at
       different times, so a write can land with a partly cleared address.
     - Address, flag and data are loaded one cfg_clk cycle before the
       internal request rises and are never reset; cfg_ack rises one cycle
       after the read data is captured.
     - ``xreset`` (register read back whole after a reset in each cycle).
   * - DR-15
     - medium
     - A preload at the edge of a finished adaptation update drops that
       update, so a rarely used bin keeps a stale scale.
     - Adaptation takes the write port before preload, and the preload waits;
       with the rate at least 1 the wait is at most 128 edges.
     - ``table`` (preload meeting an adaptation write).
   * - DR-16
     - medium
     - M8 straps in the core grid cost the rails under them their stacks to
       M9, because the grid generator takes any strap between the two joined
       layers as an obstruction, its own net's too. It then stops on an
       unrepaired M2 channel (PDN-0179), so the planned M8 supply pins cannot
       exist.
     - M8 straps, 0.4 um wide over rails of their own net, are built after
       the core grid, with a keep-out over every M9 stack column. Every rail
       keeps its stacks, and each strap piece joins M9 under a strap of its
       own net and its rail in the middle. The supply pins stay on M9.
     - Grid, routing, IR drop (2.995% against 3%) and DRC in sign-off (run
       record 07); floorplan check.
   * - DR-17
     - medium
     - A full-width via stack from the rails to a 1.6 um M9 strap leaves a
       1.6 um landing on M7, over the layer's 640 nm width limit, at every
       rail (694 markers).
     - Stacks keep four cut columns.
     - DRC in sign-off.
   * - DR-18
     - medium
     - The DRC deck of sign-off runs on 36 of the die's 168 windows of
       10 um, so most of the layout had never been checked.
     - Further draws of the deck (``--seed``) on the final layout: 63
       draws checked 160 of the 168 windows with no judged marker. Eight
       windows over the SRAMs and on the die edge were never drawn.
     - Sign-off drc draws, run record 09; ``scripts/drc_windows.py``.
   * - DR-19
     - medium
     - Register clones came from the RTL and from synthesis, so a clone's
       sinks were grouped by name and not by place.
     - Synthesis copies no register. A cloning stage after global placement
       splits each register by the places of its sinks (Placement).
     - Own fanout check; equivalence of the placed netlist; sign-off equiv
       and rtl; run record 08.
   * - DR-20
     - medium
     - Four control mutants remove clock gating or a gate's reset term, and
       the outputs do not change, so the design's bench cannot see them.
     - A white-box clock gating bench holds every gate's state to its
       enable at every edge, in reset and out of it.
     - Mutants 20 of 20 with both benches (16 of 20 with the design's
       bench alone); ``dmap_gating_tb``; run record 11.
   * - DR-21
     - low
     - The read word gate of the control port has no reset term, against
       the rule that every gate's enable includes its domain's reset.
     - The specification now states that only gates in front of reset
       banks take the reset; the read word is never reset.
     - ``dmap_gating_tb`` (the gate is held closed outside register reads).
   * - DR-22
     - low
     - No report gave the worst paths of the signed-off layout by class, so
       the margin of each class was unknown.
     - ``make paths`` reports the worst setup and hold path of each class.
     - Run record 06.
   * - DR-23
     - medium
     - With M8 straps the VDD drop rose to 2.995% against 3%, at the east
       edge, where the last M9 pair ends 17.5 um short of the core edge.
     - One more VDD strap 2 um inside the east core edge.
     - IR drop in sign-off, run record 07.
   * - DR-24
     - low
     - The own timing checks read the parasitic annotation report through a
       capture that dropped the report's option, so drivers without
       parasitics were never listed and passed unseen.
     - The report command is passed whole.
     - Own checks on the final layout.
   * - DR-25
     - low
     - With the outline frozen and the register copies moved from synthesis
       to the layout, the floorplan's netlist fills 55.0% of the core, one
       point under the 56% at which the outline was sized on a netlist that
       held the copies.
     - The start utilization is taken after register cloning, where the
       netlist again holds its clones (56.2%); the floorplan figure is
       printed beside it.
     - Floorplan check in CI; own utilization check (placed start 56.5%).

2 Review of the release 1.1 job
===============================

The job of release 1.1 (a clipped-LLR count per lane, read through the
control port and added as a functional ECO on the release 1.0 database,
with spare cells) was reviewed once by reading it against the
specification, the interface description, the control RTL and the sign-off
rules. The findings were fixed in the job before work began. Each is listed
below with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-1
     - high
     - A count cleared on read is cleared at the clk-side read, but a
       control reset before the acknowledge drops the read word, and the
       request crosses through two flops, so the clk side can still
       perform a read that the cfg_clk side has dropped. The host loses
       the cleared count without knowing.
     - The counts run free and wrap; a read returns the count at the edge
       at which it is performed, and the host takes differences. The main
       reset clears the counts and the control reset leaves them
       (specification, Clip counts; interface description, Clip counts).
     - Bench runs ``+test=xreset`` (main and control resets swept over
       count reads), ``+test=handshake`` (a read at the exact edge at
       which the count grows) and the count reads of every case run;
       ``dmap_clip_count_tb`` (wrap at 6 bits); sign-off run S10.
   * - RR-2
     - high
     - A tied spare scan flop sits on no chain, so the own scan check
       (scan flops against the recorded chains) fails, and a tied flop may
       also trip sign-off's constrained, equiv and rtl checks.
     - The spares are logic gates, inverters and buffers. Spare flops are
       left out; no trial of one was run.
     - Own scan check on the ECO layout (C10: 8,242 flops as recorded);
       sign-off run S10 (structure, constrained, equiv, rtl); run record 12.
   * - RR-3
     - medium
     - Keeping all 16 chains balanced contradicts the specification, in
       which chains 0 to 14 hold the clk flops and chain 15 only the
       cfg_clk flops.
     - The 72 new clk flops go into chains 0 to 14, which end at 544 or
       545 flops; chain 15 keeps its 80 cfg_clk flops. The ECO writes the
       chain record again.
     - Own scan check (C10) on the regenerated record; run record 12.
   * - RR-4
     - medium
     - Sign-off's DRC draws are weighted by wiring, and eight windows
       stayed undrawn after 63 draws of release 1.0. Spares spread over
       the core land in such windows, so every window checked cannot be
       promised.
     - At least 20 further draws on the ECO layout, each with its windows
       recorded; the windows that hold an ECO cell or a rerouted net and
       that no draw reached are listed in the project row
       ``drc_window_coverage``.
     - Run record 13 (D2).
   * - RR-5
     - medium
     - The project's own proof covered the placed netlist, which in an
       ECO is that of release 1.0 and lacks the counters, so a proof
       against the release 1.1 synthesis fails by construction.
     - The own proof takes the ECO's final netlist against the release
       1.1 synthesis (with the release 1.0 clone hints; the spares drive
       nothing), and that synthesis against the release 1.1 RTL. The
       proof of the release 1.0 placed netlist stays in CI. The README says
       which layout CI builds.
     - ``make eco-equiv`` (EQUIVALENT); ``make ci-equiv`` in CI.

3 Review of the release 1.2 job
===============================

The job of release 1.2 (a read-only VERSION register at control address
0x0B, made by a metal-only ECO with the spare cells of release 1.1 on the
routed release 1.1 database) was reviewed once by reading it against the
requirements, the plan, the project at commit c6f2fa6 and the sign-off
rules. The findings were fixed in the job before work began. Each is
listed below with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MR-1
     - medium
     - Drawing DRC windows until every touched window is reached has no
       end, because draws are weighted by wiring and the last draws on
       release 1.1 added one window each; four spare groups (g01, g07,
       g25, g30) lie in windows that no draw had reached.
     - A fixed set of 40 named seeds on the release 1.2 layout. Every
       unreached window that holds a rewired spare, a rerouted net or one
       of the seven release 1.1 windows goes into the project row
       ``drc_window_coverage``. The change takes group g09, whose window
       earlier draws reached.
     - ``make -j3 v12-drc-draws`` (seeds 301 to 340, D3); run record 16.
   * - MR-2
     - medium
     - Committing release 1.2 views makes a release 1.1 configuration
       fail its ``[[rebuilt]]`` check, and a second configuration named
       ``dmap`` would overwrite the record rows that the other reads, so a
       runnable release 1.1 configuration can't be kept beside it.
     - ``signoff/dmap.toml`` judges release 1.2, as it judged release 1.1
       before; ``views/`` holds release 1.2. The release 1.1 evidence
       stays in ``runs/`` (S10, R2, C2), and its layout rebuilds to its
       digest (``make check-release-1.1``).
     - Sign-off runs S11 and R3; clean rebuild C3; run record 16.
   * - MR-3
     - medium
     - CI took 20 to 21 minutes and the job adds a mutant draw and longer
       bench runs, while pinning a new default thread count would change
       every layout stage stamp and rebuild both recorded digests at an
       untried count.
     - CI runs the release 1.2 function checks in place of release
       1.1's. Each step was timed before the steps were run side by side,
       and threads are pinned on CI's own make command line only; the
       release layout stages stay at 8 threads.
     - Step times and CI runs in run record 16.
   * - MR-4
     - medium
     - The own fanout check stood at its limit (worst 24), the decode
       reads all eight address bits, and a metal-only change can't clone a
       register, so an address bit at 24 sinks would fail with no cure.
     - The sinks of each address bit were counted before the spares were
       chosen (13 at most), and bits 7 to 4 come from the existing decode
       net, so they gain no sink. The budget is recorded.
     - Run record 15, Section 2; own fanout check C11.
   * - MR-5
     - low
     - Allowing only spare wiring and pins to change forbids the change
       itself, because the read word D pins must move to the OR outputs.
     - Connections change only at spare pins and at existing pins on the
       nets that the change cuts (the two D pins), and the record lists
       each of them.
     - ``version_connections.txt`` of the layout; run record 15,
       Section 1; frozen figures of S11.

4 Review of the compact job
===========================

The plan section of the compact outline (release 1.2c) was reviewed before
its first layout by a reviewer who had not written it and had only the
requirements and the plan, with the kit's LEF and Liberty for figures. The
reviewer worked cases with numbers through the area, the pins, the macro
channels, the drop estimate and the congestion plan. The plan was fixed
before the first layout, and each finding is listed with the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-1
     - high
     - The requirements give the outline a start of 56%, and the section
       set 64% as the compact's own target without saying where that
       figure comes from.
     - The plan states that the compact is held to its own die-area goal
       (at most 14,000 um2, in the limits of ``dmap_compact``), which sets
       its start near 64%, while release 1.2 keeps its outline and 56%.
       The floorplan check reads each layout's own target.
     - ``make compact-check-floorplan`` (64%) and ``make check-floorplan``
       (56%) in CI; own utilization checks of both layouts.
   * - CR-2
     - high
     - Three quarters of the lost core area comes out of the region east
       of the columns, where the lanes sit, so their density there rises
       from 62.7% to 75.3% at the start while the 66.3% average hides it.
     - The macro columns move 4 um west (6, 26 and 46 um), which gives
       415 um2 back and brings the figure to 70.6%. The plan gives the
       lane-region density for each outline.
     - Congestion map and overflow of the first compact layout at global
       route (run record 17).
   * - CR-3
     - high
     - The drop estimate scaled the whole-core figure by the average
       shrink, left out the growth to the end utilization, and its
       fallback named no stage, activity or rail.
     - The release 1.2 drop was read by location. The worst points are the
       SRAM clock buffers, which keep their load and grid, and lane cells
       are scaled by 1.25 for the region and the growth (2.2% at most).
       The fallback applies to sign-off's static drop on the routed layout
       with workload activity, each rail, and the top's own drop is named
       as outside the figure.
     - Sign-off ``ir`` of the compact record run (run record 17).
   * - CR-4
     - medium
     - The congestion plan gave no placement density and no pass figures,
       padding the adder trees would not fit the lane region, and the
       fanout rule never binds the prior bits.
     - The density (0.70) and the pass figures at global route are stated
       (no overflow, setup within 30 ps, hold met, stage band). The steps
       after a miss are the padding and the columns, then the grid pitch,
       each from the run before.
     - Global-route figures of each compact layout in the run table.
   * - CR-5
     - medium
     - The end figure of 68% was not derived, and clock tree and hold
       buffers were not counted.
     - A table of area by class from the release 1.0 layout, scaled to the
       compact (68.3% at the end), with a 70% reading point.
     - Own utilization check of the compact (final figure), run record 17.
   * - CR-6
     - low
     - The strap positions did not agree with Section 12, and the east
       strip's VSS feed was not stated.
     - Each pair is centred on a column, its start and the gap to the east
       edge are given for the moved columns, and the feed of each rail in
       the east strip is stated.
     - Sign-off ``grid`` and ``ir`` of the compact record run.
   * - CR-7
     - low
     - The east half of the south edge is denser than the east edge, the
       clearance around ``clk`` was not stated, and the south pin split
       could not be checked.
     - The south pin groups and the 3 um clearance are listed, and the
       densest edge is named.
     - ``make compact-check-floorplan`` (pin sides and order); sign-off
       ``placement`` and ``drc``.
   * - CR-8
     - low
     - Ten of the 36 spare grid points fall on macros or keep-outs, and
       moving them to the nearest side fills the macro channels. The plan
       gave 203 macro pins where the LEF has 210.
     - Displaced groups move north or south into the gap between the
       north and south macros, never into a channel. The pin count is
       corrected in Sections 12.2 and 15.3.
     - ``spare_groups.txt`` of the compact layout and its spare map in the
       integration notes.

The compact job itself had been reviewed before the plan was written,
against the requirements and the project as it then stood. Its five
findings carry their own identifiers, CJ-1 to CJ-5, and are listed below
with the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CJ-1
     - high
     - The own checks of release 1.2 read the release 1.0 placement, the
       release 1.1 chain record, the release 1.0 clone list and the
       default parasitics. Run on the compact as they stood, its
       utilization check would pass on the wrong placement, and held to
       56% both utilization checks fail at 64%.
     - Every compact check reads the compact's own placement, chain
       record, clone list and parasitics. The compact's start target is
       64%, and release 1.0 keeps 56%.
     - Own checks C12 (all 8 pass) on the S13 layout; floorplan check in
       CI8.
   * - CJ-2
     - high
     - Removing the committed release 1.2 netlist view left its
       ``[[rebuilt]]`` entry behind, a check that can't run, so release
       1.2 would fail sign-off, and a ``make signoff`` narrowed to the
       digest check would not show it.
     - The entry went with the view, release 1.2 was judged with
       ``--only rebuilt`` first, and ``make signoff`` still runs the
       whole release 1.2 sign-off and its own checks before the compact.
     - RB1 (7 of 7); clean ``make signoff`` C4.
   * - CJ-3
     - medium
     - 40 draws reached 151 of 168 windows on release 1.2 and missed edge
       and SRAM windows, while on the compact every port pin lies in an
       edge window and every SRAM column is placed again.
     - Named seeds are drawn until every window with a port pin or an
       SRAM pin edge is checked, and the unreached windows are listed
       with their contents.
     - D4 (140 of 143 windows, 48 of 51 pin windows). Three SRAM pin
       windows were never drawn and stay open in the project row
       ``compact_drc_pin_windows``.
   * - CJ-4
     - low
     - The README must open with one small layout picture and a target
       table, and comparison studies are out of scope, while the job
       asked for four pictures and the compact's figures beside release
       1.2's.
     - The README opens with one picture, release 1.2c has a target table
       of its own, and the other pictures are in ``doc/`` and linked.
     - README at commit edf0a0e; ``make compact-pictures``.
   * - CJ-5
     - medium
     - Letting shared scripts change as long as the digests held would
       break the rule that a frozen design's scripts stay as they are.
     - The scripts and inputs of releases 1.0 to 1.2 are unchanged. The
       compact has its own settings and spare script and calls the
       unchanged stage scripts, and make checks the three digests.
     - Clean ``make signoff`` C4 (all three releases rebuilt to their
       digests).

5 Review of the speed-grade job
===============================

The speed grade runs the release 1.2 function, cycle for cycle, with the
main clock at 842 ps, in the release 1.0 outline (``dmap_fast``). Its job
was reviewed once by reading it against the requirements, the plan, the
project at commit edf0a0e, the locked model and bench and the new limits,
and the first finding was then tried: sign-off's bench group on the release
1.2 sources at 0.842 ns failed the ``lookup`` run on its guard. The work was
therefore split. This groundwork makes the bench hold at 842 ps, adds
benches for restructured logic, and measures the baseline and plans the
change. The restructuring follows once this bench is locked again. Each
finding is listed below with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - The release 1.2 bench fails at 842 ps on a correct design. The
       time-out edge ``w + 256`` lies 258 clk periods after the cfg_clk
       edge that raised the request, 54 cfg_clk periods plus 1,236 ps, so
       ``w + 256`` and ``w + 257`` always share one cfg_clk period and the
       guard of ``lookup`` fails. At 941 ps the gap is 475 ps.
     - The time-out trials choose their readback's start edge from the
       period, so that they hold at any period from 0.8 to 1.0 ns with the
       guard kept. The change is a bench patch of the speed grade, and
       releases 1.2 and 1.2c keep their bench.
     - SG1 (the symptom), SG2 (pass at 941, 842, 800 and 1,000 ps), SG3 (both
       time-out mutants fail at 941 and 842 ps), SF1, SF2.
   * - SR-2
     - high
     - The locked cases leave every checked output unchanged when an
       access moves by up to 60 cycles and fire the scale unit at counts
       2, 4, 8 and 128 only, so a design that applies the priors one edge
       late, or a scale recurrence that picks a wrong quotient digit for
       rare remainders, passes every locked run.
     - Three benches beside the locked ones: control edges against the
       model at the measured write edge, every legal scale-unit input and
       every LLR-dimension input with corner scales and priors. Each is
       seen to fail on faults of its kind.
     - SG4 and SG4b (control edges, 17 faults), SG5 (unit benches, 12
       faults), SF1, SF2.
   * - SR-3
     - medium
     - The job's figures were stale. The table read stage has about 260 ps
       to spare at 842 ps on the closing layout, an estimate on the
       typical-only view, and the class report left out the clock-gate
       enable and scan-input paths.
     - The baseline covers every class of run record 6 plus clock-gate
       enables and scan inputs, on the placed and routed 842 ps synthesis
       and on the routed release 1.2 layout, with failing endpoint counts.
       The SRAM figures are marked as estimates.
     - SG6, SG7, SG8 and S14s (run record 18, Section 5).
   * - SR-4
     - medium
     - Keeping the release 1.0 outline unless the plan shows that it can't
       close has no legal outcome, because the next 1.2:1 outline on the
       row grid (139.968 x 116.640 um, 16,326 um2) is over the goal of
       15,727 um2 and no longer drops in.
     - The outline and pins are exactly those of release 1.0. The
       floorplan check now holds die and core to the settings, so a layout
       in another outline fails.
     - ``make fast-check-floorplan`` (pass) and ``make fast-selftest``
       (the compact placement held to these settings fails).
   * - SR-5
     - medium
     - The forcing that the job wanted out of the window loop sits two
       stages ahead of it. The only other term in the accumulator's D path
       is the main-reset clear that the specification requires, and
       removing it breaks the bins after a reset.
     - The loop keeps its synchronous clear. Its gain, where one is
       needed, comes from a faster 26-bit adder, and the same holds for
       the ``window0`` adder (specification, Sections 16.1 and 16.6).
     - ``mreset`` and ``both`` runs at 842 ps in SG2, SF1 and SF2.

The plan section of the speed grade (specification, Section 16) was then
reviewed by a reviewer who had not written it and had only the
requirements, the plan and the limits, with the kit's LEF and Liberty for
figures. The reviewer recomputed the budgets and gains and worked cases
through the sizing rules, the scale unit's arithmetic, the utilization and
the drop. The section was fixed before this job landed. Each finding is
listed below. Its cover is the plan itself or the bench named, because no
logic has changed yet.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP-1
     - high
     - Each change was sized to bring its class to between +20 and +50 ps,
       but the gains were 50 to 200 ps and a change was triggered below
       +15 ps. A metric stage at +14 ps went to +64 ps, broke the 35 ps
       band, lost its change and had no next step.
     - A step is taken alone if it brings its class to +20 ps, else with
       the next step. A stage more than 35 ps above the slowest lane stage
       keeps its change and goes back to the sizer (area recovery, LVT or
       RVT) or has the change cut to the failing bits. A miss after a
       unit's last step is recorded as a miss at 842 ps.
     - Section 16.11.
   * - SP-2
     - medium
     - At 30 ps per bit a 29-bit ripple subtractor alone takes 870 ps,
       more than the period, so the carry-select gains did not follow from
       the stated delays.
     - Per-bit delays and adder structure are read from the baseline's
       worst paths (FAx1 and MAJx2 chains of 11 to 14 cells, 31 to 35 ps
       each). The gains are restated from arrival times, and the Vt lever
       is listed per stage.
     - Sections 16.4 and 16.6.
   * - SP-3
     - medium
     - A radix-4 step kept at 15 bits gives a wrong digit for d = 16,000
       and r = 15,000, and one at full width differs from release 1.2 in
       states that the register-matched equivalence check compares.
     - The stage is an exact unrolling of the two 15-bit restoring steps
       (trials ``2r - d``, ``4r - d`` and ``4r - 3d``, all modulo
       2^15), which matches release 1.2 for every register value.
     - Section 16.5; equivalence check and the scale unit bench when the
       change is made.
   * - SP-4
     - medium
     - The useful-skew fallback clocked the held-word registers early,
       but the product stage's worst paths start at ``prior57_q`` and
       ``align_data``, and a 40 ps offset broke the 30 ps skew target and
       the stage's hold.
     - The fallback names the launching registers (the lanes' prior copies
       and the last ``align_data`` stage), limits the offset to 20 ps
       within the +20.7 ps hold margin, and states it as an exception to
       the skew target.
     - Section 16.10.
   * - SP-5
     - medium
     - A start figure of 58.5% held as a maximum fails the baseline
       (58.53%) and every change set.
     - The start is a target of 58% within 1 point after cloning, the
       check's own tolerance, and moves to 60% or 63% when a change set is
       taken.
     - Section 16.8; ``make fast-check-floorplan`` (58.24%).
   * - SP-6
     - medium
     - Groups outside every class (the bins, clip counts, held word at a
       table write) had no trigger and passed the global-route gate, and
       at least 34 failing endpoints of release 1.2 at 842 ps lie outside
       every class.
     - Each group has its own pass figure, and the gate at global route
       also holds the figure over all paths.
     - Sections 16.3, 16.6, 16.7 and 16.11.
   * - SP-7
     - low
     - The first change of a unit could miss the path that sets its class
       (Booth recoding against the ``prior57_q`` path, the stage-1 start
       override against stage 8).
     - The changes of each unit are ordered by the path that sets its
       class.
     - Sections 16.4 and 16.5.
   * - SP-8
     - low
     - With signed Booth digits, column 6 holds five bits, so the tree
       needs three full-adder levels, not two.
     - Restated with three levels and a gain of 20 to 40 ps.
     - Section 16.4.
   * - SP-9
     - low
     - With ``r = 0`` and equal priors, ``M_3 = M_4`` in one tree, and a
       one-hot select with strict comparisons reads zero.
     - Ties are broken by level index.
     - Section 16.4; the LLR dimension bench runs ``r = 0`` under equal
       priors (SG5).
   * - SP-10
     - low
     - Sections 12.2, 15.1 and 16.8 counted the release 1.0 start
       differently (56.19% and 56.48%).
     - One table gives both countings and names the check that uses each.
     - Section 16.8.
   * - SP-11
     - low
     - Several figures disagreed with their sources (six classes for
       seven, 1,442 cells for 1,437, one rail missing for both sets, the
       logic time without skew).
     - Corrected.
     - Sections 16.2, 16.3 and 16.9.
   * - SP-12
     - low
     - Splitting the SRAM clock buffer gives no relief, because the two
       clock pins lie 0.144 um apart and a static drop is linear in the
       current.
     - M8 strap pieces are the first remedy for a drop over 2.85%.
     - Section 16.9.

6 Review of the release 1.2f job
================================

Release 1.2f signs off the baseline of the speed grade as ``dmap_fast``.
The job carried the five findings of the review of the groundwork (GR-1 to
GR-5), and its own text was reviewed before work began (FR-1 to FR-5). Each
is listed below with the change and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - GR-1
     - high
     - CI took 1,132 s against its limit of 20 minutes (CI11), and its
       function group varied by a quarter between runs. That group ran
       sign-off's bench, coverage and mutant checks in one run, where the
       mutant builds waited for job slots behind the bench and coverage
       builds, and every extra bench adds to it.
     - The function group is split in two sign-off runs side by side, one
       for lock, design, bench and coverage and one for the mutant draw,
       so the mutant builds start at once. The release 1.2 mutant draws and
       the placement checks of releases 1.0 and 1.2c, whose releases make
       signoff rebuilds whole, move to make signoff (``release-checks``).
       The two new benches are counted in the budget.
     - CI12 (1,208 s, failed in the floorplan self-test), CI13 (1,454 s,
       one sign-off run), CI14 (1,028 s), then CI15 (813 s) and CI16
       (761 s) on the same settings. The mutant draw compiles the
       design bench with every mutant in one C++ file, which took 8.5 to
       10 minutes on one core, so the margin rests on that compile.
   * - GR-2
     - medium
     - A mutant draw with seed 2 left two survivors in ``dmap_llr_dim``.
       ``pair23[5]`` inverted changes an output only where two compared
       metrics differ by 1 to 32 and their label difference lies within
       as much of a rounding step, which needs scales of 1 to 4. The
       default scale of 4096 makes every metric a multiple of 256, and no
       bench drives such scales. ``metric0[25]`` stuck at 1 shows only
       where a level 0 metric wins its tree, which needs priors that favour
       level 0, and only the ``gaps`` run has such inputs, in another
       dimension. The unit bench never sees a sign-off mutant.
     - A bench of its own drives ``dmap`` at its ports with these inputs
       for every dimension of both lanes, checked against the model, and
       runs as an extra bench. Its generator fails if a survivor kind is
       not reached in every dimension.
     - SG11: seed 2 goes from 28 of 30 to 30 of 30 (mutant 0 caught by
       ``compare``, mutant 25 by ``metric``), seed 1 stays 30 of 30 and
       20 of 20, and the three faults of ``make llr-port-bench-faults``
       fail at 842 and 941 ps.
   * - GR-3
     - medium
     - The control edge bench holds the rate and freeze on lane 0 only,
       and freeze in one direction per run.
     - No unit of the speed grade changed, so the cases that a
       restructured unit would need were not added. The gap stays listed
       (project row ``edge_bench_lanes``).
     - S16 and C13 (the baseline passed every figure, so step 1 of the
       order of work ended the logic work).
   * - GR-4
     - low
     - The locked model applies a BIN write to pairs with ``t + 131 >=
       w``, one pair more than the register effect table of the
       specification and the RTL.
     - Listed as the project row ``model_bin_write_edge``, to be mended in
       the model and the edge bench's generator at once in a later
       release of the model.
     - Run record 18, Section 2.
   * - GR-5
     - medium
     - The gating bench did not check a preload abandoned by a control
       reset, a table access repeated after a main reset, or shifting at
       the scan clock rate with ``test_mode`` high.
     - A gating case bench holds every gate to its rule at every edge in
       the three cases and runs as an extra bench. The row
       ``gating_bench_cases`` is closed. Where a control reset meets a
       waiting preload at the first clk edge that sees the request fall,
       the RTL may still perform it. The specification gives that edge
       only for the rise, so the bench avoids it and the point is listed.
     - SG12: the three runs pass at 842 and 941 ps, all eight faults of
       ``make gating-cases-faults`` fail, and the trial sign-off passes
       bench and coverage with mutants at 30 of 30 and 20 of 20.
   * - FR-1
     - medium
     - Moving the edge sweep and the bench faults out of CI would not
       shorten it, since the function group set its time.
     - The function group itself was split (GR-1).
     - CI12 to CI16.
   * - FR-2
     - high
     - The views rules and the own checks took the 941 ps constraints by
       default, so a view or check of release 1.2f could pass on them.
     - The views rules take a grade's func constraints from ``SDC``, and
       ``make fast-views`` fails unless the func hand-off file carries the
       842 ps clock and both func models read
       ``constraints/dmap_fast_func.sdc``. The own checks of the speed
       grade name that file.
     - C13 (the balance check names the file it read), S16 ``rebuilt``.
   * - FR-3
     - medium
     - A fixed 58% start would fail once a change set moved the start
       target.
     - The utilization check takes the target from the speed grade's
       settings, which a change set changes with it.
     - C13 (58.53% against 58%).
   * - FR-4
     - medium
     - The speed grade's synthesis and bench rules read the release 1.2
       RTL, so an RTL change made elsewhere would never be benched or laid
       out.
     - No RTL changed, so the rules still read the release 1.2 copy,
       which is the speed grade's RTL. A unit change would go into a patch
       of the speed grade's own, applied to ``build/fast/src``, and every
       rule of the speed grade would then take its RTL from there.
     - S16 (the design description names the release 1.2 RTL).
   * - FR-5
     - medium
     - A unit bench that fails on a hand-made copy of a mutant does not
       kill the sign-off mutant.
     - The kills count only in sign-off's own draw, with the new bench
       driving ``dmap`` at its ports (GR-2).
     - SG11.

7 Review of the release 1.2p job
================================

Release 1.2p signs off the low-power grade as ``dmap_low_power``. The job
carried five findings of the review of release 1.2f (RF-1 to RF-5), and
its own text was reviewed before it was filed (LP-1 to LP-4). Each is
listed below with the change and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RF-1
     - medium
     - The named DRC draws of release 1.2f stopped at 15, with 13 windows
       that hold port or SRAM pins not reached.
     - The draws went on with seeds from 516, and release 1.2p got draws of
       its own from seed 601. The windows that no draw reached are listed
       with what they hold.
     - D6 and D7 (run record 20, Section 12).
   * - RF-2
     - medium
     - The gating case bench avoided the edge where a control reset meets a
       waiting preload as the clk side sees the request fall, and the
       interface description gave that edge only for the rise.
     - The interface description states the outcome there (the preload is
       written at ``C + 3`` if the table port is free, and abandoned
       after it), and the request fall bench checks it. The row
       ``gating_request_fall`` is closed.
     - B2: 30 trials pass on the release 1.2 and low-power RTL, and both
       faults fail.
   * - RF-3
     - medium
     - No input reaches bit 5 of either operand of the level 0 against
       level 7 compare, and the mutant was not proven equivalent.
     - The equivalence checker proves both mutants equivalent on the unit
       with its stage registers as wires and the level scale equal to the
       scale, an assumption argued from the RTL. On the whole design the
       proof is undecided. The row ``fast_unit_mutants`` says so.
     - PR1: ``make llr-dim-compare-proof`` passes, and fails on two bad
       inputs.
   * - RF-4
     - low
     - The timing models of release 1.2f were 7.1 ps from flat timing
       against 8 ps, and the arc was not named.
     - The check names the port and edge of each side's worst path. The
       gap is the arc from ``cfg_clk`` to ``cfg_rdata[27]`` and comes from
       the flow's extraction against sign-off's. The integration notes give
       the margin that a top should keep. Per port the model is up to 9.9 ps
       off (row ``timing_model_ports``). Release 1.2p writes its models from
       sign-off's extraction and is within 1.1 ps.
     - TM1 on release 1.2f, C14 on release 1.2p.
   * - RF-5
     - low
     - The release checks of make signoff called targets named for CI.
     - They are named for what they do (``clip-eco-mutants``,
       ``version-eco-mutants``, ``release-1.0-early``,
       ``release-1.0-equiv-place``). Run records keep the names of their
       time.
     - C7.
   * - LP-1
     - high
     - The shared clock tree stage joins every macro clock pin back to the
       free clock, which would cut the gates out of the layout.
     - The grade has its own clock tree stage, which keeps each gated pin
       behind its gate, and a check on the final netlist fails unless every
       gated pin leads through buffers only to its own gate.
     - C14 (``make low-power-gate-checks``), S17 power.
   * - LP-2
     - high
     - A new gate closed through a main reset would fail the locked gating
       benches, which hold every gate but the read word's open at reset
       edges.
     - Each new gate is a ``dmap_clock_gate``, which opens at every edge of
       the synchronized main reset, and the gate table says so.
     - S17 (both gating benches as extra benches), B2.
   * - LP-3
     - medium
     - A second grade's function and mutant runs beside the speed grade's
       would push CI past its time.
     - The low-power grade's runs take the places of the speed grade's,
       and the speed grade's move to the release checks of make signoff.
     - CI17 and CI18.
   * - LP-4
     - medium
     - Releases 1.2 and 1.2f run the locked benches through their own
       patches, so they cannot run them unpatched.
     - The rules of the new gates are in a bench patch of the low-power
       grade alone, applied to its own copy of the sources.
     - S17, and C7 for releases 1.2 and 1.2f.

8 Review of the release 1.2.1 job
==================================

Release 1.2.1 mends three faults of the control port under a main reset
(PR-1 to PR-3) and lays every grade out again. The findings of the job's
own runs follow them (PJ-1 to PJ-8). Each is listed below with the change
and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PR-1
     - high
     - A preload registered when a main reset comes was performed again
       after initialization from the cleared PRE_LO and PRE_HI, and wrote
       scale 0 into its bin.
     - The port marks a request that it holds while it sees the reset
       (``port_again``), and the clk side acknowledges such a preload
       without writing it, so the bin keeps the default scale.
     - B3: the port reset bench's preload run, 125 trials; it fails on the
       RTL without the mend.
   * - PR-2
     - high
     - A fall of ``rst_n`` inside the capture window of a cfg_clk edge could
       split the handshake flops and hang the port.
     - The sequencer takes the main reset through ``u_ctrl.u_main_sync``.
       Only the rise of ``cfg_ack`` and the read capture take it
       unsynchronized, and a held-back acknowledge is repeated.
     - B3: the split run, 180 trials, none hangs (112 of 496 hang without
       the mend); RC1, the reset cone check, and its self-test.
   * - PR-3
     - medium
     - ``cfg_rdata`` was unknown after reset until the first read, when the
       first access was a write.
     - A write captures zero.
     - B3: the four-state write-first run; C15 to C18 four-state runs.
   * - PJ-1
     - high
     - The first mend took the main reset only through the synchronizer, so
       ``cfg_ack`` rose and ``cfg_rdata`` changed while ``rst_n`` was low.
     - The rise of ``cfg_ack`` and the capture see the reset at once.
     - SG15 (fail, 15 errors of the xreset run) and SG16 (pass).
   * - PJ-2
     - medium
     - The shift constraints left ``port_again`` out of the port registers'
       crossing bounds: two hold misses in shift mode (-12.9 ps at FF).
     - ``port_again`` joins the port registers in both modes.
     - S18 (fail) and S18b.
   * - PJ-3
     - medium
     - The timing models of releases 1.2.1 and 1.2.1f from the flow's
       extraction were 10.3 and 11.1 ps off flat timing at SS.
     - Both are written from sign-off's extraction, as those of the
       low-power grade are.
     - C15 and C17 (0.8 ps at most).
   * - PJ-4
     - medium
     - Sign-off's mutant draw left ``u_main_sync.stage2`` held at 1 in
       ``port_load``: no bench raised a request while the port sees the
       reset.
     - The preload run raises a preload then and checks that it is
       registered after the reset; the survivor is a hand-made fault.
     - B3 and ``make port-reset-bench-faults``. The control draw left two
       more survivors; the bench catches ``port_again`` cleared at every
       edge and misses the PORT_ACK repeat sent to an unused state. The row
       ``port_reset_mutant`` stays open.
   * - PJ-5
     - low
     - The floorplan check held release 1.2.1's start figure (57.26% after
       cloning and spares) to the shared 56% within one point.
     - The grade's settings give 57%, as the other grades in the same
       outline have their own start figures; the outline is unchanged.
     - F, C15.
   * - PJ-6
     - low
     - The reset cone walk found ``u_ctrl.ack_out`` to be the one flop
       whose own value, taken from the unsynchronized reset, the next edge
       uses.
     - Kept, since ``cfg_ack`` must not rise while ``rst_n`` is low. The
       value is used one cfg_clk period later, as a synchronizer's first
       stage is (specification, Section 10.4).
     - RC1 (class of its own in the table).
   * - PJ-7
     - high
     - Sign-off's rtl check of release 1.2.1f leaves the 85 register clones
       of its layout unpartnered and fails 1,179 registers downstream.
     - Mended by a new layout. Timing repair had rebuilt one gate to take
       ``u_energy.difference_sum[18]`` from the register and from its
       clone; with that clone merged back the check passed. The grade's
       settings keep the register whole and clone from 16 sinks, so that
       no register passes 24 sinks.
     - S20 and P11 fail; P12 and P14 to P17 pass; S22 ``SIGNOFF PASS``
       (run record 22).
   * - PJ-8
     - medium
     - Three hand-made faults of the gating case and request fall benches
       no longer applied to the mended ``dmap_ctrl.v``, and CI20 failed.
     - Each was made again with the same spoil on the release 1.2.1 RTL.
     - ``make gating-cases-faults`` (8 of 8) and ``make
       request-fall-bench-faults`` (2 of 2); CI21.
