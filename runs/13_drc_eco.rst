===========================================
Run 13: DRC draws on the release 1.1 layout
===========================================

The ECO of release 1.1 adds cells and rewires nets all over the core,
because the 36 spare groups stand on a grid over it. Sign-off's DRC check
runs the deck on 36 of the die's 168 windows of about 10 um, drawn with a
weight that favours windows with more signal wire, so one run cannot reach
every window that the ECO touched. The check was drawn again on the ECO
layout (GDS SHA-256 prefix c154af28, the layout of run S10 on commit
f8d3d49), one folder each::

    signoff run signoff/dmap.toml --only drc --seed N -j 4 --out build/signoff-eco-drc-N

Seeds 201 to 224 were run, 24 draws besides the draw of S10 (seed 0), three
at a time, each in 6 to 8 minutes. ``make eco-drc-windows`` maps the window
cuts of each folder to the die's windows and, from the ECO's cell list and
the nets it routed again, gives the windows that hold an ECO cell or a
rerouted net and those of them that no draw reached. Its output, with the
windows of each draw, is ``13_drc_windows.txt`` beside this record.

1 Results
=========

All 25 draws passed, with no judged marker. The markers of the rules that
stock blocks break too (15 or 16 rules, 18,147 to 22,412 markers a draw)
are not judged by the check. The coverage grew as listed below.

======== ================ =====================
Draws    Windows checked  Share of the die
======== ================ =====================
1 (S10)  36               21%
3        77               46%
6        111              66%
12       135              80%
25       148              88%
======== ================ =====================

The ECO placed cells or rerouted nets in 115 windows, and the draws reached
108 of them. The seven below were not reached, so DRC on them is unchecked
on this layout. Column counts from the west and line from the south, each
window 9.81 um wide and 9.54 um high.

========= ========================= ===================================
Window    Place (um, x and y)       What lies there
========= ========================= ===================================
(1,10)    9.8-19.6, 95.4-104.9      over the look-ahead SRAM (north)
(3,1)     29.4-39.2, 9.5-19.1       over table copy 1 (south)
(3,2)     29.4-39.2, 19.1-28.6      over table copy 1 (south)
(3,8)     29.4-39.2, 76.3-85.9      over table copy 0 (north)
(12,11)   117.8-127.6, 104.9-114.5  north-east corner
(13,5)    127.6-137.4, 47.7-57.2    east edge
(13,8)    127.6-137.4, 76.3-85.9    east edge
========= ========================= ===================================

They are listed in the project row ``drc_window_coverage`` of
``signoff/pending``. Of the whole die, 20 windows were never drawn on this
layout, all over the SRAMs and on the die edge, where the weight is lowest.
The 63 draws on release 1.0 (run record 09) left eight windows undrawn; the
base layers of the release 1.0 cells did not change, but their metal in a
window with ECO wiring did, so those draws do not stand for this layout.

2 Not done
==========

No further draws were run. The last 13 draws added 13 windows, one a draw,
so
reaching the seven ECO windows by drawing would take many more runs.
