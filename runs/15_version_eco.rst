================================================
Run 15: VERSION by metal-only ECO on release 1.1
================================================

Release 1.2 makes VERSION (0x0B) read ``0x00000102`` by rewiring spare
gates of the routed release 1.1 database. No cell is added, removed, moved
or resized, fill included. The stage is ``flow/version_patch.tcl`` with its
settings in ``flow/version_setup.tcl``; it starts from
``build/dmap_1_1/final.odb``, which ``make check-release-1.1`` first holds to
the recorded GDS digest (c154af28...).

1 Logic
=======

In release 1.1 address 0x0B is unlisted, so the read value of every bit is
zero there and only bits 1 and 8 of the read word need to change. Each of
them becomes its old D input OR a select of address 0x0B. The address
register drives QN, so the decode reads the inverted bits. Bits 7 to 4 are
taken from the existing decode that reads all four of them (an AND4 found
by its inputs), so those bits gain no sink.

The gates used are listed below. They all come from group g09 (middle at
79.1, 29.7 um), which lies between the read word register (68, 39 um),
address bits 1 and 2 (74, 36 um) and, 25 um south, the other address bits.
Its DRC window (8,3) was reached by earlier draws. One group holds the whole
change, eight of its twelve gates, so no second group was taken.

======== ====== ============================================ ==================
Spare    Cell   Inputs                                       Output
======== ====== ============================================ ==================
g09_4    NAND2  addr_n[2], high_zero                         upper_n
g09_6    NOR2   addr_n[3], upper_n                           upper
g09_7    NOR2   addr_n[1], addr_n[0]                         lower
g09_5    NAND2  upper, lower                                 select_n
g09_0    INV    select_n                                     select
g09_11   OR2    read value bit 1, select                     D of read_word_q[1]
g09_1    INV    read value bit 8                             read_value_n_8
g09_9    OAI22  A1 select_n, B1 read_value_n_8, A2 B2 tied   D of read_word_q[8]
======== ====== ============================================ ==================

The OAI22 gives ``!(select_n & !value) = select | value`` with its other two
inputs left on the group's tie-low net. ``version_connections.txt`` in the
layout folder lists every changed connection, 24 in all: 22 spare pins (the
eight outputs, which had no net, and 14 inputs taken off the tie nets) and
the D pins of ``read_word_q[1]`` and
``read_word_q[8]``, which move from their old nets to the new OR outputs.

2 Fanout budget
===============

The own fanout check stood at its limit in C10 (worst 24, a product
register). The address register has no clone, and the budget of each bit,
counted as the check counts (through buffers and inverters), is given
below. No bit came near the limit, so no second copy was needed.

=== ========== ========= ======= ==========
Bit Sinks 1.1  New sinks Sinks   Room left
=== ========== ========= ======= ==========
0   13         1         14      10
1   12         1         13      11
2   9          1         10      14
3   9          1         10      14
4-7 2 each     0         2 each  22 each
=== ========== ========= ======= ==========

3 Trials
========

Each trial was judged at the end of the stage (router markers, cells against
the start) and by a layer-by-layer comparison of the wiring with release
1.1 (``scripts/wiring_diff.py``).

===== ============================================ ==================================
Trial Routing                                      Result
===== ============================================ ==================================
V1    destroyed nets routed with the whole signal  0 violations, 17 nets changed,
      stack (M2 to M7)                             M1 to M7 and V1 to V6
V2    detailed route held to M4                    21,790 violations in the first
                                                   pass (the wires of other nets
                                                   above M4); stopped
V3    global route of the changed nets held to     guides not followed: the same
      M2 to M4, detailed route to M7               layers as V1
V4    as V1, stage as committed (664a876)          0 violations, 17 nets changed,
                                                   every cell as in release 1.1
===== ============================================ ==================================

The mask count could not be brought down. Two of the address nets
(``_08015_`` and ``_08018_``, bits 0 and 3) already ran on M6 and M7 in
release 1.1, and a net that gains a pin loses its whole wire, so their old
M6 and M7 wiring changes in any trial. The changed wiring of V4 is given
below (shapes added or removed, from ``wiring_changes.txt``).

====== ====== ====== ====== ====== ====== ======
M1     M2     M3     M4     M5     M6     M7
====== ====== ====== ====== ====== ====== ======
54     256    244    136    89     33     14
====== ====== ====== ====== ====== ====== ======

====== ====== ====== ====== ====== ======
V1     V2     V3     V4     V5     V6
====== ====== ====== ====== ====== ======
54     104    49     37     12     9
====== ====== ====== ====== ====== ======

The change therefore needs 13 masks, M1 to M7 and V1 to V6. M8, M9, V7 and
V8 are unchanged, and so is every special net. The router changed only the
17 nets whose pins changed (the four address nets, the high_zero net, the
two old read-value nets, both tie nets of g09 and the eight new nets), so
no neighbour was moved.

4 Timing
========

The stage reports, after routing on estimated parasitics, the paths
through the rewired gates below. Hold on the read value paths grows with
the two added gates, and the decode path from the address register is a
crossing under a bound of one clk period with hold cut, so no repair was
needed.

=============================================== ======== ========
Path                                            Before   After
=============================================== ======== ========
address register to read_word_q[8], max delay   +233.4   +104.5
address register to read_word_q[1], max delay   +312.9   +196.7
worst hold to read_word_q[1] at FF              +44.7    +77.6
worst hold to read_word_q[8] at FF              +50.4    +79.8
=============================================== ======== ========

Slack in ps. The before figures come from the release 1.1 final layout
with its own extraction.

5 Sign-off of the trial
=======================

The partial run P4 (``--only logic,timing,layout``) on the V4 layout
passed all 20 checks it ran. Its frozen check gave the figures below, with
``base_layers``, pins, pin order, outline and the layers M8, M9, V7 and V8
all at 0 changes.

============= ===== ============== =====
Figure        Value Figure         Value
============= ===== ============== =====
cells_added   0     cells_moved    0
cells_removed 0     cells_resized  0
nets_rerouted 17
============= ===== ============== =====

Setup slack stayed +20.1 ps at SS and hold +9.6 ps at FF, as in release
1.1, since the worst paths lie elsewhere. Not checked in this record: DRC
(run record 16) and the whole run with its function checks (run record 16).
