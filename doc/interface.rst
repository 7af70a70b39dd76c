================
DMAP interface
================

1 Overview
==========

DMAP has three interfaces: the symbol input from carrier recovery, the LLR
output to the FEC decoder, both on ``clk``, and a request/acknowledge
register port on ``cfg_clk``. Scan ports complete the pin list. Widths are
given for ``LANES = 2``.

2 Ports
=======

The ports are listed below with their edge of the outline and their clock.

=========== === ===== ==== ======= ==================================================
Port        Dir Width Edge Clock   Description
=========== === ===== ==== ======= ==================================================
clk         in  1     S            main clock, 941 ps
rst_n       in  1     S            main reset, asserted low, asynchronous
sym_valid   in  1     W    clk     both slots of the pair are valid
sym_data    in  64    W    clk     lane ``l`` in ``[32l +: 32]`` as {y_q, y_i, x_q, x_i}
llr_valid   out 1     E    clk     ``llr_data`` holds a new pair
llr_data    out 144   E    clk     LLRs, order of Section 2.1
cfg_clk     in  1     S            control clock, 4 ns, asynchronous to clk
cfg_rst_n   in  1     S            control reset, asserted low, asynchronous
cfg_req     in  1     S    cfg_clk request, four-phase
cfg_write   in  1     S    cfg_clk 1 for a write, 0 for a read
cfg_addr    in  8     S    cfg_clk word address
cfg_wdata   in  32    S    cfg_clk write data
cfg_ack     out 1     S    cfg_clk acknowledge
cfg_rdata   out 32    S    cfg_clk read data, valid while ``cfg_ack`` is high
scan_en     in  1     S            scan shift enable
test_mode   in  1     S            test mode: resets follow their ports
scan_in     in  16    S            scan chain inputs
scan_out    out 16    S            scan chain outputs
=========== === ===== ==== ======= ==================================================

There is no backpressure. ``sym_*`` are sampled at every rising edge of
``clk``, and ``llr_*`` and ``cfg_ack``/``cfg_rdata`` come straight from
flops. In functional operation ``scan_en`` and ``test_mode`` are low.

2.1 LLR order
-------------

The LLR of label bit ``k`` of dimension ``d`` of lane ``l`` is the 6-bit two's
complement field ``llr_data[72l + 18d + 6k +: 6]``. Dimensions are numbered
as for ``sym_data`` (0 x_i, 1 x_q, 2 y_i, 3 y_q), and label bits as in the
specification (bit 2 is the sign of the amplitude).

2.2 Output behaviour
--------------------

``llr_valid`` is high for exactly one cycle per valid input pair, 139 cycles
after the edge that sampled it. ``llr_data`` changes only with
``llr_valid`` high and holds its value otherwise. After a main reset both
are zero until the first output.

3 Control port
==============

3.1 Handshake
-------------

An access is a four-phase handshake on ``cfg_clk``:

1. The host drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``, and holds all four until ``cfg_ack`` is high.
2. DMAP performs the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high. For a write it is zero.
3. The host drops ``cfg_req``.
4. DMAP drops ``cfg_ack`` one cycle after it samples ``cfg_req`` low.

The host raises the next request only after ``cfg_ack`` is low. DMAP may
take several further cycles before it registers that request, because it
first waits for its internal acknowledge to return low.

3.2 Internal sequence
---------------------

On the cfg_clk side, DMAP registers ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` at the first edge that samples ``cfg_req`` high while it is
idle, and raises its internal request one edge later. These registers are
neither reset nor reloaded until the access ends. The clk side synchronizes
the request, performs the access, and raises its acknowledge with the read
word held. The cfg_clk side synchronizes the acknowledge, captures the
read word into ``cfg_rdata``, and raises ``cfg_ack`` one edge after that
capture.

3.3 When an access is performed
-------------------------------

A register access is performed at the first clk edge after the
synchronized request is seen, once initialization has ended (Section 5).
A table access (TABLE_CMD) is performed when its port is free (Section 4.4).
Every access is performed at a clk edge between the rise of ``cfg_req`` and
the rise of ``cfg_ack``. A complete access takes about 4 to 6 cfg_clk
cycles when nothing waits.

4 Registers
===========

4.1 Map
-------

Addresses are word addresses. Unlisted addresses read as zero and ignore
writes. The reset values are those after a main reset.

======= ========= ==== ============ =========================================
Address Name      Type Reset        Fields
======= ========= ==== ============ =========================================
0x00    ID        RO   0x444D4150   block identifier
0x01    CTRL      RW   0x00000070   [0] freeze, [6:4] rate (1 to 7)
0x02    BIN       RW   0x00100068   [15:0] offset, [20:16] shift
0x03    PRIOR13   RW   0x00000000   [9:0] P_1, [25:16] P_3 (s10 each)
0x04    PRIOR57   RW   0x00000000   [9:0] P_5, [25:16] P_7 (s10 each)
0x05    PRE_LO    RW   0x00000000   [15:0] XI scale, [31:16] XQ scale
0x06    PRE_HI    RW   0x00000000   [15:0] YI scale, [31:16] YQ scale
0x07    TABLE_CMD RW   0x00000000   [6:0] bin, [8] 0 preload, 1 readback
0x08    RB_LO     RO   0x00000000   [15:0] XI scale, [31:16] XQ scale
0x09    RB_HI     RO   0x00000000   [15:0] YI scale, [31:16] YQ scale
0x0A    STATUS    RO   0x00000202   [0] served, [1] initialized, [11:8] LANES
0x0B    VERSION   RO   0x00000102   [7:0] minor, [15:8] major release number
0x10    CLIP0     RO   0x00000000   [31:0] clipped LLRs of lane 0, wraps
0x11    CLIP1     RO   0x00000000   [31:0] clipped LLRs of lane 1, wraps
======= ========= ==== ============ =========================================

Unused bits read as zero. A write of rate 0 stores 1. STATUS reads
``0x00000202`` after reset with ``LANES = 2``.

VERSION exists from release 1.2 and reads ``0x00000102`` there and in
release 1.2.1 (Section 4.5).

4.2 Table commands
------------------

A write to TABLE_CMD starts a table operation on the bin it names, and the
access completes only when the operation has ended.

* Preload (bit 8 clear) writes {PRE_HI, PRE_LO} to the bin in both table
  copies. It does not touch the bin's accumulator word.
* Readback (bit 8 set) reads the bin from a table copy into RB_HI and RB_LO
  and sets STATUS[0]. If no read port is free within 256 clk cycles, the
  access completes with STATUS[0] clear, and RB_HI and RB_LO keep their
  values.

Only a readback changes STATUS[0]; a main reset clears it.

4.3 Clip counts
---------------

CLIP0 and CLIP1 exist from release 1.1. Each counts the LLRs of its lane
that leave the port at +31 or -31 in cycles with ``llr_valid`` high, that
is the fields of ``llr_data[72l +: 72]`` equal to ``6'b011111`` or
``6'b100001``. Each pair adds 0 to 12. The count runs free and wraps
modulo 2^32. Writes are ignored.

A read performed at clk edge ``e`` (Section 3.3) returns the count of every
pair that was loaded onto ``llr_data`` at an edge up to ``e - 3``, and of
no later pair. Pairs that leave the port while an access is in progress
may therefore be in the returned count or not. The host takes the
difference of two reads modulo 2^32. At the full clip rate of 12 LLRs a
cycle the difference is exact for reads at most 300 ms apart.

A main reset clears both counts, and they count again from the first pair
after release. A control reset leaves them as they are, so a read that a
control reset abandons loses nothing.

4.4 Shared resources
--------------------

Where two requests meet on one resource, the outcome is as follows.

=============================================== ============================================
Case                                            Outcome
=============================================== ============================================
initialization and any table write              initialization first; control accesses wait
                                                until it ends
adaptation write and preload at one edge        adaptation writes; the preload waits for the
                                                next edge without one (at most 128 edges)
preload and adaptation of one bin               the later write stays in the table; a preload
                                                does not restart the bin's accumulation
lookup and readback on one copy                 the lookup reads; readback takes a copy whose
                                                lane does not read, or times out after 256
read and write of one table address at one edge the read returns the new word
table write to a lane's held bin                the held word takes the new word at that edge
two lane-0 samples of one bin in consecutive    both are accumulated
cycles
register write and symbols in flight            stated per field in the specification
                                                (Register effect); nearby pairs may see
                                                either value
access in the same cycle as freeze is written   accesses are serial; freeze acts as stated
                                                in the specification
read of CLIP0 or CLIP1 at an edge at which the  the read returns the count before that
count grows                                     edge's addition
control reset and a waiting preload             the preload is written at the first edge
                                                without an adaptation write, up to the edge
                                                at which the clk side sees the request fall,
                                                and is abandoned after that edge
=============================================== ============================================

A control reset lowers the internal request at the first rising edge of
``cfg_clk`` with ``cfg_rst_n`` low (edge C). The clk side sees the fall at
the third clk edge after C, which is the first edge after the fall has
passed the two synchronizer flops, as for the rise. Register accesses and
readbacks are performed only at earlier edges. A preload that is still
waiting at that edge is written there if no adaptation write holds the
table port, and is abandoned otherwise. Where C comes within the
resolution time of the first synchronizer flop at a clk edge, the fall may
be seen one clk edge earlier or later.

The host cannot tell these outcomes apart. ``cfg_ack`` does not rise for
the access, ``cfg_rdata`` is zero and STATUS does not change, while a
readback of the bin returns either the preload word or the word that the
bin would hold without it. Pairs that read the bin after the write use the
preload word. A host that resets the control port during a preload should
therefore repeat the preload after the release.

4.5 Version
-----------

VERSION gives the release of the block: bits [15:8] hold the major and bits
[7:0] the minor release number, and every other bit reads zero. Releases
1.2 and 1.2.1 and all their grades read ``0x00000102``, since the patch level
and the grade are not encoded. It is a constant: writes to it are ignored, and it
reads the same at any time, after a main or a control reset and in the
first access after either ends.

Releases 1.0 and 1.1 have no VERSION, so address 0x0B reads zero on both,
as any unlisted address does. A zero read from VERSION therefore means
release 1.0 or 1.1, and the two can't be told apart from it; CLIP0 and
CLIP1 don't tell them apart either, since release 1.1 reads zero there
until an LLR is clipped.

5 Resets at the ports
=====================

A main reset clears all clk-domain state, the registers included, and starts
initialization, which lasts 128 cycles after release. Symbols sampled while
the main reset is in effect are dropped. The first pair accepted is the one
sampled at the second rising edge of ``clk`` after the first edge at which
``rst_n`` is high. Control accesses wait until initialization has ended.

While ``rst_n`` is low, ``cfg_ack`` does not rise, and ``cfg_rdata`` changes
only when a control reset clears it. The rest of the cfg_clk side takes the
main reset through a two-flop synchronizer and sees it from the third rising
edge of ``cfg_clk`` after
``rst_n`` falls, or the fourth where the fall comes within the resolution
time of the first flop. While it sees the reset, it holds its acknowledge
synchronizer at zero and registers no new request. The outcome of an access
in flight is given below.

=============================================== ============================================
Access when ``rst_n`` falls                     Outcome
=============================================== ============================================
``cfg_ack`` has risen                           complete
registered, ``cfg_ack`` not yet risen           performed after release and initialization,
                                                then acknowledged
preload registered, ``cfg_ack`` not yet risen   acknowledged after initialization without
                                                being written
=============================================== ============================================

An access whose ``cfg_ack`` has risen is complete: a main reset does not
repeat it, and ``cfg_ack`` falls as in Section 3.1. A request that the port
registers before it sees the reset counts as registered. An access is
performed again also where the clk side performed it before the reset, or
the read data was captured, but ``cfg_ack`` had not yet risen. A write then
ends with its new value, a read returns the value after reset, and a
readback returns the bin as initialization wrote it. A preload is not
performed again, because the reset has cleared PRE_LO and PRE_HI, so its
bin holds the default scale 4096 in all four dimensions. TABLE_CMD then
holds the bin and bit 8 of the command, as for a preload that is performed.
A request raised while the cfg_clk side sees the reset is registered after
it and performed after initialization like any other access, so a preload
then writes PRE_LO and PRE_HI as the reset left them.

``cfg_rdata`` is cleared by a control reset and kept by a main reset. It is
valid only while ``cfg_ack`` is high, and is zero during the ``cfg_ack`` of a
write.

A control reset clears the cfg_clk handshake, ``cfg_ack`` and ``cfg_rdata``. An access that
the clk side has not yet performed is abandoned, except that a waiting preload may still
be written (Section 4.4). After release, no request is
registered until the internal acknowledge has returned low, and none before
the second rising edge of ``cfg_clk`` after the first edge at which
``cfg_rst_n`` is high.

With ``test_mode`` high both resets bypass their synchronizers and act
directly from their ports. The first pair accepted after a main reset is
then the one sampled at the first rising edge of ``clk`` at which ``rst_n``
is high, and the control port may register a request from the first rising
edge of ``cfg_clk`` at which ``cfg_rst_n`` is high.

``cfg_clk`` may have any period of 4 ns or more; each reset is held for at
least 16 ns and four ``cfg_clk`` cycles. The resets may overlap in any way.
