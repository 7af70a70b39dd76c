=======================================
Run 09: DRC draws on the closing layout
=======================================

Sign-off's DRC check cuts the die into windows of about 10 um (14 columns
by 12 lines, 168 windows on this die) and runs the deck on 36 of them, drawn
with a weight that favours windows with more signal wire. One run therefore
leaves about four fifths of the die unchecked. The check was run again with
further draws on the closing layout (sign-off run S9 on commit 64726e6,
final DEF with SHA-256 prefix b9ca135d), one folder each::

    signoff run signoff/dmap.toml --only drc --seed N -j 3 --out build/signoff-drc-N

Seeds 1 to 47 and 101 to 115 were run, 62 draws besides the draw of run S9
(seed 0), in three lanes beside the other runs, for 470 minutes of check
time in all. ``make drc-windows`` (``scripts/drc_windows.py``) maps the
window cuts of each folder to the die's windows by the V0 and V1 shapes that
they hold, and fails while any window is left. Its output, with the windows
of each draw, is ``09_drc_windows.txt`` beside this record.

1 Results
=========

Every draw passed, with no judged marker. The markers of the rules that
stock blocks break too (13 to 18 rules, 18,000 to 22,500 markers a draw)
are not judged by the check. The coverage grew as listed below.

======== ================ =====================
Draws    Windows checked  Share of the die
======== ================ =====================
1 (S9)   36               21%
3        82               49%
6        109              65%
14       142              85%
33       154              92%
63       160              95%
======== ================ =====================

New windows came slowly once the wired area was covered: the last 30 draws
added 6. Eight windows were never drawn. They lie over the south and north
SRAMs or on the die edge, where little signal wire runs.

========== ========================== ================================================
Window     Place (um)                 Content
========== ========================== ================================================
(0,1)      x 0 to 10, y 10 to 19      west core margin and cells west of the history
(2,11)     x 20 to 29, y 105 to 114   north edge over the look-ahead SRAM and channel
(3,0)      x 29 to 39, y 0 to 10      south edge over table copy 1
(3,2)      x 29 to 39, y 19 to 29     over table copy 1
(4,0)      x 39 to 49, y 0 to 10      south edge over table copy 1 and channel
(4,11)     x 39 to 49, y 105 to 114   north edge over table copy 0 and channel
(12,11)    x 118 to 128, y 105 to 114 north edge, lane area
(13,11)    x 128 to 137, y 105 to 114 north-east corner
========== ========================== ================================================

2 Not checked
=============

The eight windows above, 5% of the die, have not been through the deck on
this layout. Windows (12,11) and (13,11) hold standard cells, and the
others mostly the SRAM abstracts, the M8 and M9 grid and the routes over
them. The same grid and cell rows pass in the windows checked next to them,
but that is no check. The deck is the flow's KLayout deck, which reads no
SRAM layout, so a merged SRAM is not covered either.
