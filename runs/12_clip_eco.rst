==========================================
Run 12: clip-count ECO on release 1.0
==========================================

Release 1.1 adds the clip counts (specification, Clip counts) to the routed
database of release 1.0 by a scripted ECO (``flow/clip_patch.tcl``), so that
the 1.0 layout keeps every cell where it was. The RTL and test change is the
patch ``eco/dmap_1_1.patch``, which ``make eco-src`` applies to a copy. The
logic that the ECO adds is the clip-count module and a select in front of the
read word register (``eco/dmap_eco_logic.v``), synthesized alone with the
design's cells and inserted by name. Its registers take the names that the
synthesis of the whole release 1.1 RTL gives them. The ECO then adds 36
groups of spare cells, repairs, and routes incrementally in the same session.

Six trials were run on the 1.0 database before the settings were kept.
The flow's own timing of each is given below (extraction of the ECO's final
stage, setup at SS and hold at FF).

===== ======= ============================================== ======== ========= ========== ===========================
Trial Commit  Change                                         WNS (ps) Hold (ps) Hold bufs  Result
===== ======= ============================================== ======== ========= ========== ===========================
E1    \-      logic built for 700 ps; reset and clock pins   -73.2    -110.6    6          reset slew 462 ps; lane gate
              on the nearest branch of the start trees                                     resets 73 ps late
E2    \-      own reset buffer; scan links left free for     -28.6    +8.6      102        count carry path fails
              hold repair
E3    c2564db logic built for 550 ps                         +11.4    +8.6      110        count flops 117 ps after the
                                                                                           mean clock arrival (SS)
E4    \-      count gate fed from a branch above the leaves  -0.9     +8.6      14         repair on placement
                                                                                           estimates gave new cells RVT
E5    394780c start nets timed from the 1.0 extraction       +14.2    +8.6      34         new flops on named leaves
                                                                                           that drive buffers, up to
                                                                                           101 ps early (SS)
E6    \-      new flops only on leaves that drive flops      +13.6    +8.6      15         kept; skew as in 1.0
===== ======= ============================================== ======== ========= ========== ===========================

E1 hung the 59 reset loads of the new logic on the nearest nets of the main
reset tree, whose 13 nets had no room for them: a tree net reached 462 ps of
slew, and the reset of the lane gates, an existing path, missed by 73 ps.
The new logic now takes its reset through a buffer of its own
(``eco_reset_buffer``), fed from the nearest reset net. The scan links that
end on a new flop were held like every other start net, so hold repair
could not reach them, which left -110 ps on those links.

In E3 the count bank's gate hung on a leaf, so its flops were clocked one
gate and one buffer below the leaves: the latest arrival at SS rose from
279.5 to 377.5 ps against a mean of 260.5 ps, and hold repair took 110
buffers for the scan links into that bank. The start tree takes every gated bank's gate from a branch above
the leaves. The count gate now joins the nearest such branch, one gate and one buffer
above its flops, as the start tree's gates are. E4 then failed setup by
0.9 ps on the count carry path. The repair had timed the start nets from
placement estimates, seen the lane gate resets at -37 ps, stopped on them,
and moved new cells to RVT. The repair now reads the release 1.0 extraction
for the start nets and estimates only new nets (E5).

E5 still showed the earliest clk arrival at 158.7 ps against a mean of
260.1 ps at SS. Some nets that the tree builder named as leaves drive
buffers and gates as well as flops, and arrive a level early, and new flops
had joined them. New flops now join only nets that drive flops alone (88 of
the 100 named leaves). In E6 the clk arrivals at SS span 252.1 to 279.7 ps
(skew 27.6 ps) and at FF 130.4 to 146.3 ps (15.9 ps), as in release 1.0.

Sign-off on E5 (``--only logic,timing,layout``, folder ``build/signoff-eco2``)
ended in ``SIGNOFF PARTIAL`` with all 20 of those checks passed. The whole
run S10 on E6 (commit f8d3d49) ended in ``SIGNOFF PASS``:

::

    SIGNOFF PASS dmap: 30 passed; not applicable: antenna, levels, faults, record
    setup_slack_ns=0.020082 hold_slack_ns=0.009591 power_mw=59.896
    cells_added 1041   cells_removed 0   cells_moved 0   cells_resized 0
    nets_rerouted 908   router_violations 0   placed_cells 49643

The ECO stage itself lists 844 nets that it routed again
(``eco_nets.txt``). Sign-off counts 908, every net whose wiring differs from
release 1.0, which also takes in nets whose wires the router moved to make
room.

1 What the ECO changed
======================

The cells that the ECO adds are listed below. ``build/dmap_1_1/eco_cells.txt``
gives each with its place, and ``eco_nets.txt`` the nets that were routed
again.

======================================= ====== ==================================================
Cells                                   Count  Place
======================================= ====== ==================================================
clip-count logic and read select        517    free sites near their loads, 72 of them flops
leaf buffers of the count gate          4      centre of each group of 16 flops
reset buffer of the new logic           1      centre of its loads
hold buffers                            15     scan links into new flops, new paths
spare cells                             504    36 groups of 12 gates and 2 tie-low cells
total                                   1,041
======================================= ====== ==================================================

No start cell was moved, resized or removed. Fill gave way: it was removed
before the new cells were placed and placed again before detailed routing.
The legalizer moved new cells up to 11.4 um (count flops, east of the lane
clusters, where the rows are full) and spare cells up to 9.3 um from the
places they were given. The 72 new flops went into chains 0 to 14, each
ahead of the SI pin that follows its nearest chain flop. Chains 0 and 1 now
hold 545 flops and chains 2 to 14 hold 544, and chain 15 keeps its 80
cfg_clk flops. The chain record ``scan_chains.txt`` is written again by the
ECO.

2 Spare cells
=============

Each group holds two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one AOI22x1,
one OAI22x1, one AND2x2 and one OR2x2 (LVT), whose 24 inputs are tied to two
TIELOx1 cells, 12 each. The groups stand on a 6 x 6 grid over the core,
with rows about 18 um apart and the groups of a row 19 to 29 um apart (the
wider gaps beside the SRAM columns, where the legalizer moved them). The
504 cells are 1.0% of the 49,643 placed cells. Two inverter sizes, a buffer
and the four two-input gates cover most fixes that a metal-only change can
make, and the AOI22 and OAI22 give a mux or a small gate in one cell.

Spare flops were left out. The project's scan check counts every scan flop
of the netlist against the chain record, so a tied spare flop off the
chains fails it, and a spare flop on a chain changes the chain lengths that
the shift test expects. No trial of a spare flop against sign-off's
constrained, structure, equiv and rtl checks was run.

Sign-off's structure check reports no finding on the spares (tied inputs
and open outputs are not among its findings), so the spares need no
``[[allow]]`` entry. An entry was tried and failed the check with "names that
match no finding", and was removed.

3 Not done or unchecked
=======================

* The ECO's own repair runs on placement estimates for new nets; the
  figures above are from extraction after routing.
* The DRC draws on the ECO layout are in run record 13.
* Six DRC draws (seeds 201 to 206) first ran on the E5 layout, which E6
  replaced; they were run again on E6 and only those are counted.
* The added flops changed the length of every clk chain, so the scan
  outputs of chains 0 and 1 are now complemented and those of chains 5 to
  14 true. Release 1.0 scan patterns do not fit release 1.1.
