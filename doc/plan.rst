=====================================
DMAP soft demapper: specification
=====================================

1 Design
========

DMAP is one slice of the demapper of an 800G coherent DSP. In every cycle
of the main clock it takes two dual-polarization 64QAM symbols (two lanes)
and returns twelve 6-bit max-log LLRs for each symbol. Each of the four
dimensions of a symbol (X in-phase, X quadrature, Y in-phase, Y quadrature)
is demapped as Gray-labelled PAM-8 with a programmable log-prior per
amplitude, which supports probabilistic shaping.

The noise variance is conditioned on the local signal energy. The energy of
a 512-symbol window centred on the symbol selects one of 128 bins, and the
bin selects four inverse-variance scales (one per dimension) from a table.
The table is adapted in the field from the decision-directed squared error
of lane 0.

The block is hardened flat in ASAP7 as the macro ``dmap`` and is closed at a
941 ps clock at the SS corner (0.63 V, 100 C). The top-level parameter
``LANES`` is 2. The RTL is Verilog with one module per file.

1.1 Lane count
--------------

The lane count sets the size. Two lanes give 2.125 GBd per slice. One lane is
not legal, because the 256-symbol look-ahead alone then takes 256 cycles
against the 148-cycle latency bound. Three lanes are legal in principle, but
need two macros each for the look-ahead and the history, a third table copy
and another window schedule. The first synthesis (Section 12.1) gave the cell
count that fixed ``LANES = 2``. The lane and table arrays of the RTL follow
``LANES``, while the energy unit and the memory words are built for two
lanes, so elaboration stops for any other value.

1.2 Units
---------

The units are listed below with the function of each.

=============== ============================================================
Module          Function
=============== ============================================================
dmap            top level, port registers, valid tags
dmap_lookahead  256-symbol delay in one macro, alignment registers
dmap_energy     energies, history macro, window accumulator, bin quantizer
dmap_table      one table copy per lane, held word, readback slot
dmap_lane       one lane: four dimensions and the output register
dmap_llr_dim    one dimension: product, metrics, minimum trees, rounding
dmap_adapt      decision error, accumulator macro, scale unit, initialization
dmap_ctrl       request/acknowledge port, crossings, register file
dmap_clip_count clipped-LLR count of each lane (from release 1.1)
dmap_sram_2p    wrapper of the two-port SRAM macro
dmap_clock_gate wrapper of the integrated clock gate
dmap_sync       two-flop synchronizer
dmap_reset_sync reset synchronizer, asynchronous assertion
=============== ============================================================

2 Symbols and formats
=====================

2.1 Slots and lanes
-------------------

The symbol stream is a sequence of slots. The pair of symbols sampled at the
input in one cycle is a pair, and pair ``t`` holds slots ``2t`` (lane 0) and
``2t + 1`` (lane 1). ``sym_valid`` qualifies both slots of a pair. An
invalid slot carries no symbol, produces no output and counts as zero energy.

Pairs are numbered from the first pair accepted after the release of the main
reset (pair 0, Section 10.1). Every slot before pair 0 counts as an invalid
slot with zero energy.

2.2 Dimensions
--------------

Each lane's 32-bit word holds four 8-bit two's complement values ``r``.
Dimension ``d`` of lane ``l`` lies in ``sym_data[32l + 8d +: 8]``.

=== ========= ==============
d   Dimension Polarization
=== ========= ==============
0   x_i       X
1   x_q       X
2   y_i       Y
3   y_q       Y
=== ========= ==============

2.3 Constellation and labels
----------------------------

Level index ``i`` (0 to 7) has the odd amplitude index ``m = 2i - 7`` and the
amplitude ``a = 16m`` (-112, -80, -48, -16, 16, 48, 80, 112). Its Gray label
is ``g = i ^ (i >> 1)``, so bit 2 of the label is set for positive
amplitudes. The labels of levels 0 to 7 are 000, 001, 011, 010, 110, 111,
101 and 100.

2.4 Number formats
------------------

The quantities of the datapath and their formats are listed below. All
values are integers, and every truncation is written as a floor division.

====================== ========== ==========================================
Quantity               Format     Definition
====================== ========== ==========================================
r                      s8         one dimension of a symbol
polarization energy E  u16        ``I^2 + Q^2`` (at most 32768)
slot energy            u17        ``E_X + E_Y``
window W               u26        sum of slot energies (Section 3)
shift                  u5         register field, 0 to 31
offset                 u16        register field
bin                    u7         ``clamp(floor(W / 2^shift) - offset, 0, 127)``
scale s                u16        inverse-variance scale of one dimension
log-prior P            s10        one per amplitude index 1, 3, 5 and 7
metric M               s28        Section 4
difference Delta       s29        Section 4
LLR                    s6         -31 to 31
squared error e        u7         ``min(127, floor((r - a)^2 / 2))``
error sum              u14        per bin and dimension
count                  u8         per bin
====================== ========== ==========================================

3 Window and bin
================

The energy of slot ``n`` is ``E(n) = E_X(n) + E_Y(n)`` for a valid slot
and 0 otherwise. The window of slot ``n`` holds the slots ``n - 255`` to
``n + 256``:

``W(n) = sum of E(j) for j = n - 255 ... n + 256``

The bin of slot ``n`` is ``clamp(floor(W(n) / 2^shift) - offset, 0, 127)``,
with ``shift`` and ``offset`` from the BIN register (Section 9).

3.1 Recurrence
--------------

With ``Ep(p) = E(2p) + E(2p + 1)`` the energy of pair ``p``, the window
accumulator after pair ``p`` has entered is

``A(p) = A(p - 1) + Ep(p) - Ep(p - 256)``, with ``A(-1) = 0``,

and it equals ``W(2(p - 128) + 1)``, the lane-1 window of pair ``p - 128``.
The lane-0 window of the same pair is

``W(2(p - 128)) = A(p - 1) + E(2p) - E(2p - 512)``.

The entering energies come from the input, and the leaving energies of pair
``p - 256`` from the history macro. The loop holds one 26-bit adder. Its
input is the sum of both lane differences, formed one stage ahead.

3.2 History after reset
-----------------------

The history macro holds no valid word for the first pairs after a main reset
(X at power-up). The leaving energies are forced to zero while the history is
read at addresses not yet written since the release, which covers entering
pairs 0 to 124. From entering pair 125 on, the history returns words written
after the release, and invalid centre pairs were written as zero. This
keeps ``A(p)`` equal to the definition above after every reset.

4 Metrics and LLRs
==================

For a dimension with value ``r``, scale ``s`` and log-priors ``P_1``,
``P_3``, ``P_5`` and ``P_7``, the metric of level ``i`` is

``M_i = s * m * (8m - r) - 256 * P_|m|``, with ``m = 2i - 7``.

The term ``s * m * (8m - r)`` is ``s * ((r - a)^2 - r^2) / 32``. The common
``r^2`` term cancels in every difference and is not built. The hardware forms
one product ``s * r`` and the multiples ``8s``, ``72s``, ``200s`` and
``392s``:

``M_i = 8 m^2 s - m (s * r) - 256 P_|m|``

For each label bit ``k`` the difference is

``Delta_k = min(M_i : bit k of g_i is 1) - min(M_i : bit k of g_i is 0)``

and the LLR is ``Delta_k / 4096``, rounded half away from zero and saturated
to -31 and 31. A positive LLR favours bit value 0. The rounding is

``q = floor((Delta_k + 2048) / 4096)`` for ``Delta_k >= 0``, and
``q = -floor((2048 - Delta_k) / 4096)`` for ``Delta_k < 0``.

A scale of ``s`` corresponds to a noise variance of ``2^17 / s`` squared
input units per dimension, with one LLR unit equal to half a natural log.

4.1 Decision
------------

The decision of a dimension is the level whose label has bit ``k`` set
exactly where ``Delta_k < 0``. With no equal metrics this is the level of
least metric. Equal metrics (equal priors and ``r = 0``, for example) give
``Delta_k = 0`` on the bits where the tied levels differ, and the decision
then takes 0 for those bits. Only lane 0's decisions are used, by the
adaptation.

5 Pipeline and latency
======================

5.1 Stage table
---------------

The pipeline has a fixed schedule. The table below gives, for the pair
accepted at clock edge ``t``, the edge at which each register or macro port
is loaded. Each stage is one clock cycle. The entering path is given for the
pair ``p`` that enters the window at edge ``p``. The pair ``t`` uses the
window that is complete when pair ``p = t + 128`` has entered.

===================== ============================================= ==========
Edge                  Stage                                         Unit
===================== ============================================= ==========
t                     input register (sym_valid, sym_data)          dmap
t + 1                 look-ahead write; entering energies           lookahead, energy
p                     history read of pair ``p - 256``              energy
p + 1                 entering energies and history word registered energy
p + 2                 lane differences and their sum                energy
p + 3                 window accumulator and lane-0 window          energy
t + 128               look-ahead read                               lookahead
t + 129               look-ahead word registered                    lookahead
t + 130               centre energies                               energy
t + 131               history write of pair ``t``                   energy
t + 132 (= p + 4)     bins of both lanes                            energy
t + 133               table read, when the held word misses         table
t + 134               scale register (held word)                    table
t + 135               product ``s * r`` and multiples               lane
t + 136               eight metrics per dimension                   lane
t + 137               six minima per dimension                      lane
t + 138               three differences per dimension               lane
t + 139               rounded LLRs, output register                 lane
===================== ============================================= ==========

The symbols of pair ``t`` are carried from the look-ahead register (edge
``t + 129``) to the lane in registers. A valid tag for each pair travels in
a shift register beside the look-ahead and the lane.

5.2 Latency
-----------

The latency is exactly 139 cycles. The pair sampled at edge ``t`` appears
on ``llr_data`` with ``llr_valid`` high after edge ``t + 139``. The budget
per segment is given below.

=================================== ======
Segment                             Cycles
=================================== ======
input register to look-ahead write  1
look-ahead macro                    127
look-ahead register                 1
centre alignment to the scale       5
lane (product to difference)        4
rounding and output register        1
total                               139
=================================== ======

The look-ahead segment covers the window: pair ``t + 128`` enters the window
at edge ``t + 128``, and its accumulator and bin take stages ``t + 129`` to
``t + 132``, while the symbols of pair ``t`` are read and aligned. The bound
of 148 cycles leaves nine spare cycles.

6 Memories
==========

Five ``fakeregfile_128x64`` two-port macros are used, each behind
``dmap_sram_2p``. A read is synchronous: the address is sampled at an edge
and the word appears after it. The read port, write port and both clocks
run on ``clk``. The simulation model returns X for a read and a write of one
address at one edge, and keeps its last word when no read is enabled.

==================== ================================ ===========================
Instance             Word                             Schedule
==================== ================================ ===========================
u_lookahead          sym_data of one pair (64 bits)   written at every edge at the
                                                      write pointer, read 127
                                                      edges later
u_history            centre energies {E_Y1, E_X1,     written at every edge, read
                     E_Y0, E_X0} (4 x 16 bits)        125 edges later
u_table0, u_table1   scales {YQ, YI, XQ, XI}          Section 7
                     (4 x 16 bits)
u_accum              {count, sum_yq, sum_yi, sum_xq,  Section 8
                     sum_xi} (8 + 4 x 14 bits)
==================== ================================ ===========================

The look-ahead and the history never read and write one address at one
edge, because their delays stay under 128 edges. The table wrapper forwards
a word written at the edge of a read of the same address. The accumulator
forwards its two pending writes (Section 8).

7 Variance table
================

7.1 Lookup
----------

Each lane owns one table copy. The word used by pair ``t`` of lane ``l`` is
the content of bin ``b`` after every table write at edges up to and
including ``t + 134``, where ``b`` is that pair's bin. All writes go to both
copies, so both copies are always equal.

Each lane keeps a held word, the scale register, with the bin it holds. For
a valid pair whose bin differs from the held bin, or when no bin is held
since reset, the lane reads its copy at edge ``t + 133`` and loads the
scale register at ``t + 134``. Otherwise it does not read and keeps the held
word. A table write to the held bin (or to the bin being read) also loads
the held word at the same edge, so the held word is always equal to the
table. Invalid pairs never read.

7.2 Write port
--------------

The write port of both copies is shared in this order of priority:

1. initialization, for 128 cycles after the main reset (Section 10.1);
2. adaptation (Section 8);
3. control preload (Section 9).

A preload waits for an edge with no adaptation write. Because the rate is at
least 1, each bin can fire at most once in any run of consecutive adaptation
writes, so such a run is at most 128 edges long and a preload waits at most
128 edges. No write is ever dropped, apart from adaptation writes while
freeze is set.

7.3 Readback
------------

A table readback reads one copy's read port at an edge where its lane does
not read. When both are free, copy 0 is used. The word is captured for the
control port (RB_LO and RB_HI). If neither port is free within 256 edges of
the start of the access, the access completes with the "served" status bit
clear and RB_LO and RB_HI unchanged.

7.4 Initialization
------------------

After the release of a main reset, initialization writes the default scale
4096 to all four scales of every bin of both table copies, and zero to every
accumulator word, one bin per edge over 128 edges. Until it ends, every
lookup returns the default word, so that outputs never depend on its
progress. Control accesses wait until it has ended (interface description,
Section 3.3).

8 Adaptation
============

8.1 Accumulation
----------------

Each valid lane-0 pair ``u`` adds its squared error to the accumulator word
of its bin, in all four dimensions, and increments the count, unless freeze
is set. The error of a dimension is ``min(127, floor((r - a)^2 / 2))``,
where ``a`` is the amplitude of its decision.

The bin fires when the incremented count reaches ``2^rate``. A firing bin is
written back as zero, and its four sums and its count go to the scale unit.
Otherwise the incremented word is written back. Two samples of one bin in
consecutive cycles both count.

8.2 Scale unit
--------------

For each dimension the new scale is

``s = 65535`` if ``sum <= count``, else ``floor(65536 * count / sum)``.

This includes ``sum = 0``. The unit divides by the real count, so a bin that
fires after the rate was lowered still gets a correct scale. It accepts one
firing bin per cycle, and writes the four new scales to the bin in both
table copies, unless freeze is set at that edge.

8.3 Schedule
------------

The adaptation stages of lane-0 pair ``u`` are listed below.

=========== =======================================================
Edge        Stage
=========== =======================================================
u + 138     differences registered; decision known
u + 139     squared errors registered; accumulator read of the bin
u + 140     new sums and count, fire test
u + 141     accumulator write; scale unit input
u + 142     scale unit stage 1 (of 8)
u + 149     scale unit stage 8
u + 150     table write of both copies
=========== =======================================================

A table write from pair ``u`` is therefore used by pair ``t`` when
``u + 150 <= t + 134``, that is from pair ``u + 16`` on. The accumulator
read of pair ``u`` at edge ``u + 139`` misses the writes of pairs ``u - 1``
(edge ``u + 140``) and ``u - 2`` (edge ``u + 139``), whose words are
forwarded from the pipeline, newest first.

9 Control port and registers
============================

The control port, its handshake and the register map are specified in the
interface description (DMAP interface, Sections 3 and 4). The register file
lives in the clk domain.

9.1 Register effect
-------------------

A register write is performed at one clk edge ``w`` and takes effect at a
fixed stage. The table gives the pairs that see the new value. Pairs near
``w`` may see the old value only where stated.

=================== ================ =======================================
Field               Used at edge     New value used by
=================== ================ =======================================
shift, offset       t + 132          pairs ``t`` with ``t + 130 >= w``
priors              t + 135          pairs ``t`` with ``t + 134 >= w``
rate                u + 140          lane-0 pairs ``u`` with ``u + 139 >= w``
freeze (accumulate) u + 139          lane-0 pairs ``u`` with ``u + 138 >= w``
freeze (table)      u + 150          table writes at edges after ``w``
=================== ================ =======================================

The bin settings pass through one register beside the quantizers before
they are used, which is why they take effect a cycle ahead of their stage.

The edge ``w`` is not known at the port beyond the bounds of Section 3.3 of
the interface description, so symbols in flight during an access may see
either value. A test that needs exact LLRs changes these fields while no
valid pair is between the input and the stage that uses them.

9.2 Rate
--------

The rate is 1 to 7. A write of 0 stores 1. The bound on the preload wait in
Section 7.2 rests on this.

9.3 Clip counts
---------------

From release 1.1 each lane has a free-running count of its clipped LLRs,
read as CLIP0 and CLIP1 (interface description, Section 4.3). An LLR is
clipped when it leaves the port at +31 or -31 (``011111`` or ``100001``) in
a cycle with ``llr_valid`` high. The count is kept in two stages beside
the LLR output registers. At edge ``s + 1`` the number of clipped LLRs of
each lane in the pair loaded at edge ``s`` (0 to 12, zero when
``llr_valid`` is low) is registered, and at edge ``s + 2`` it is added to
the count. A read performed at edge ``e`` returns the count as it stands
before that edge, which holds every pair loaded at an edge up to
``e - 3``.

The count is 32 bits wide and wraps. The host takes the difference of two
reads modulo 2^32, which is exact when the reads are at most 300 ms apart.
At the full clip rate of 12 LLRs a cycle and 1.0625 GHz a lane clips
12.75 x 10^9 LLRs a second, so 300 ms give 3.83 x 10^9 counts, below
2^32 = 4.29 x 10^9 (a wrap every 337 ms). The main reset clears the counts,
and a control reset leaves them. A clear-on-read count was rejected,
because the clk side may still perform a read that the cfg_clk side has
dropped under a control reset, and the host would then lose the counts
that the read cleared.

The count registers sit behind one clock gate, which opens when either
lane's registered number is not zero. The number registers themselves load
at every edge.

9.4 Version
-----------

From release 1.2 address 0x0B reads the release number, ``0x00000102``
(interface description, Section 4.5). The address register selects it
ahead of the read word, as it selects the clip counts; the read word takes
it at the edge at which the read is performed. Release 1.2 was made on the
routed release 1.1 layout by rewiring spare cells in metal only, so the
layout decodes the address from the address register's bits with spare
gates and sets bits 1 and 8 of the read word by an OR in front of those
two bits' D inputs. No register is added, and no other read changes.

9.5 Crossings
-------------

``cfg_req`` is synchronized into clk by two flops. The address, write flag
and write data are registered on cfg_clk one cycle before the internal
request rises, and are neither reset nor reloaded while the request is
high, so they cross as qualified data under a bound of one clk period. The
acknowledge is synchronized into cfg_clk by two flops, and the read word is
held stable while it is high. ``rst_n`` is synchronized into cfg_clk with
asynchronous assertion.

10 Resets
=========

Each domain's reset is asserted asynchronously at the synchronizer and
released through two flops. All other flops reset synchronously from the
synchronizer's output, or not at all. In test mode the synchronized resets
follow their ports.

10.1 Main reset
---------------

A main reset alone clears every clk-domain register, including the register
file, the valid tags, the window accumulator, the held bins and every
pending adaptation. The memories keep their contents, and are rewritten by
initialization. The first pair accepted after release is the one sampled at
the second rising edge of clk after the first edge at which ``rst_n`` is
high (``rst_n`` rises at least 100 ps before that first edge). The
initialization writes bins 0 to 127 at the edges of pairs 0 to 127.

The cfg_clk side takes the output of its main reset synchronizer through a
second two-flop synchronizer (``u_ctrl.u_main_sync``), because its handshake
flops keep their state through a main reset and must each see one settled
value at an edge. Its decisions see the reset from the third cfg_clk edge
after ``rst_n`` falls, or the fourth where the fall meets the resolution
time of the first flop. From then on that side holds its acknowledge
synchronizer at zero and registers no new request. Only the rise of
``cfg_ack`` and the capture of read data take the reset unsynchronized, so
that neither happens while ``rst_n`` is low. An acknowledge that the reset
holds back sends the sequencer from PORT_ACK back to PORT_WAIT with its
request high, whatever the synchronizer showed at that edge, and a capture
that it holds back is repeated with its access.

An access in flight when ``rst_n`` falls ends in one of three ways. If its
``cfg_ack`` has risen, it is complete and is not repeated. Otherwise its
request stays high and it is performed after release and initialization,
also where the clk side performed it just before the reset, except a
preload, which the clk side then acknowledges without writing, since the
reset has cleared PRE_LO and PRE_HI. Its bin therefore holds the default
scale of initialization. A flag (``port_again``) marks such a request for
the clk side. It is set while the cfg_clk side sees the reset and holds a
request, and it changes only while the clk side is in reset or initializes.

10.2 Control reset
------------------

A control reset alone clears the handshake, the internal request,
``cfg_ack`` and ``cfg_rdata``. The address, write flag and data registers are
not reset, and a main reset leaves ``cfg_rdata`` as it was. A write captures
zero into ``cfg_rdata``, because the read word is loaded only by reads. The main side sees the request fall, abandons an
access it has not performed, and drops its acknowledge. After release, the
cfg_clk side accepts no request until the synchronized acknowledge is low.

10.3 Minimum lengths
--------------------

Both resets must be held low for at least 16 ns, which is 4 cfg_clk cycles
and 17 clk cycles. That covers two edges of the asserted synchronizer in
each domain, the second synchronizer of the main reset on the cfg_clk side,
and the return of the request and acknowledge. cfg_clk may have any period
of 4 ns or more; each reset is held for at least 16 ns and four cfg_clk
cycles. Both resets may be asserted together and released in any order.

10.4 Flops that take a reset as data
------------------------------------

Every flop that a reset does not clear, and that takes an asynchronously
asserted reset (a synchronizer's output) in the cone of its D input, its
clock gate's enable or an SRAM pin, falls into one of the classes below.
The table counts the release 1.2.1 RTL, whose 402 registers hold 8,181
bits. The low-power grade adds six SRAM port gates, three in each of the
last two classes.

====================================== ========= ====== ===== ===================================================
Class                                  Registers Bits   Gates What makes the value at the reset edge harmless
====================================== ========= ====== ===== ===================================================
synchronizer first stage               1         1      0     ``u_ctrl.u_main_sync.stage1``, resolved by stage 2
cfg_ack rise                           1         1      0     ``u_ctrl.ack_out`` is read one cfg_clk period later
read data capture                      1         32     1     ``u_ctrl.read_data`` is captured again before
                                                              ``cfg_ack`` rises
pipeline data                          288       6,186  20    read only under a valid tag that the reset clears
words reloaded before use              8         416    2     scale words and SRAM forwarding, reloaded at the
                                                              next read
SRAM write ports                       0         0      0     rows rewritten by initialization
====================================== ========= ====== ===== ===================================================

``ack_out`` samples the unsynchronized main reset only at the edge that
leaves PORT_CAPTURE. Its value is used one cfg_clk period later, by the
sequencer in PORT_ACK and by the host, so it has a full period to resolve,
as the first stage of a two-flop synchronizer has. Every other flop that a
reset reaches is cleared by it. The handshake flops ``port_state``,
``request`` and ``port_again`` see the main reset only through
``u_main_sync``, and the clk side of ``dmap_ctrl`` has no flop in any class
of the table.

11 Clocks, clock gating and scan
================================

``clk`` (941 ps) and ``cfg_clk`` (4 ns) are asynchronous. In scan shift both
run at 100 MHz and are timed apart, since no chain mixes them.

Every register bank with an enable is clock-gated through
``dmap_clock_gate`` (ICGx1_ASAP7_75t_R), whose test enable is ``scan_en``.
A gate opens at the edges at which its bank must load and at no other edge
out of reset. Most gates also open at every edge at which their domain's
synchronized reset is in effect (while the reset port is low and at the
first two edges that see it high), so that gated banks are cleared with no
traffic. The read word and the port registers are never reset, and their
gates have no reset term.

The gates are listed below with the bank each one clocks, the edges at which
it opens, and the reset that also opens it. Edge ``t`` is the input edge of
a valid pair and ``u`` that of a valid lane-0 pair (Section 5.1), ``w`` is
the clk edge at which the clk side takes a control access, and ``s`` is the
edge at which a pair is loaded onto ``llr_data`` (Section 9.3).
Only pairs accepted since the last main reset count, because the reset drops
every pair in flight.

================================================= ======================== =============================================== =======
Gate                                              Bank                     Opens at                                        Reset
================================================= ======================== =============================================== =======
u_lane_gen[l].u_lane.u_gate_product               products, level terms    ``t + 135`` of each valid pair                  main
u_lane_gen[l].u_lane.u_gate_metric                metrics                  ``t + 136`` of each valid pair                  main
u_lane_gen[l].u_lane.u_gate_minimum               minima                   ``t + 137`` of each valid pair                  main
u_lane_gen[l].u_lane.u_gate_difference            differences              ``t + 138`` of each valid pair                  main
u_lane_gen[l].u_lane.u_gate_output                LLR output register      ``t + 139`` of each valid pair                  main
u_table_gen[l].u_table.u_bin_gate                 held bin of copy ``l``   ``t + 133`` of each pair that reads copy ``l``  main
u_table_gen[l].u_table.u_scale_gate               held word of copy ``l``  ``t + 134`` of each pair that reads copy ``l``, main
                                                                           and each table write to its held bin
u_adapt.u_carry_gate                              bin carry                ``t + 133`` to ``t + 138`` of each valid pair   main
u_adapt.u_error_gate                              squared errors           ``u + 139`` of each accumulated pair            main
u_adapt.u_update_gate                             new sums and count       ``u + 140`` of each accumulated pair            main
u_adapt.u_written_gate                            scale unit input         ``u + 141`` of each accumulated pair            main
u_adapt.g_stage[k].u_gate                         scale unit stage ``k``   ``u + 141 + k`` of each firing pair             main
u_clip.u_count_gate                               CLIP0 and CLIP1          ``s + 2`` of each pair loaded with a clipped    main
                                                                           LLR in either lane
u_ctrl.u_ctrl_gate                                CTRL                     ``w`` of each write of CTRL                     main
u_ctrl.u_bin_gate                                 BIN                      ``w`` of each write of BIN                      main
u_ctrl.g_prior[l].u_prior13_gate                  PRIOR13 of lane ``l``    ``w`` of each write of PRIOR13                  main
u_ctrl.g_prior[l].u_prior57_gate                  PRIOR57 of lane ``l``    ``w`` of each write of PRIOR57                  main
u_ctrl.u_pre_lo_gate                              PRE_LO                   ``w`` of each write of PRE_LO                   main
u_ctrl.u_pre_hi_gate                              PRE_HI                   ``w`` of each write of PRE_HI                   main
u_ctrl.u_table_gate                               TABLE_CMD                ``w`` of each write of TABLE_CMD                main
u_ctrl.u_rb_gate                                  RB_LO and RB_HI          the edge after the table read of each readback  main
u_ctrl.u_word_gate                                read word                ``w`` of each read                              none
u_ctrl.u_read_gate                                ``cfg_rdata``            the cfg_clk edge that captures the read word    control
                                                                           of each access, one edge before ``cfg_ack``
                                                                           rises
u_ctrl.u_port_gate                                port write flag,         each cfg_clk edge at which the port is idle     none
                                                  address and data
u_table_gen[l].u_table.u_sram.g_gated.u_rclk_gate read port of copy ``l``  ``t + 133`` of each pair that reads copy ``l``, main
                                                                           and the read edge of each readback that takes
                                                                           copy ``l``
u_table_gen[l].u_table.u_sram.g_gated.u_wclk_gate write port of copy ``l`` each initialization edge, ``u + 150`` of each   main
                                                                           firing pair with freeze clear, and the write
                                                                           edge of each preload
u_adapt.u_accum.g_gated.u_rclk_gate               accumulator read port    ``u + 139`` of each accumulated pair            main
u_adapt.u_accum.g_gated.u_wclk_gate               accumulator write port   each initialization edge, and ``u + 141`` of    main
                                                                           each accumulated pair
================================================= ======================== =============================================== =======

A pair reads the copy of its lane when its bin differs from the held bin, or
when no bin has been held since the main reset (Section 7.1). The held bin
is loaded at the read edge ``t + 133``, one edge ahead of the word, so a
valid pair right behind a read with the same bin does not read again. The
bin carry takes the bin of pair ``t`` at ``t + 133`` and shifts it at every
edge up to ``t + 138``, where the accumulator read takes it at ``t + 139``.

A lane-0 pair is accumulated when freeze is clear at ``u + 139``, and it
fires as Section 8.1 states. The table writes that load a held word are the
adaptation writes at ``u + 150`` with freeze clear and the preloads. A
preload writes at the first edge after its ``w`` without an adaptation
write. Initialization ends before the first read, so its writes never meet a
held bin. A readback reads at the first edge after its ``w`` at which a copy
is free, and one that times out loads nothing.

The edge ``w`` of an access, TABLE_CMD included, is the first clk edge after
the request has passed its two synchronizer flops (Section 9.5), but never
before the first edge after initialization. A register access is performed
at ``w`` (Section 9.1). Writes to read-only and unlisted addresses open no
gate. The port is idle from the cfg_clk edge after the one that drops
``cfg_ack`` up to the edge that registers the next request.

The last four rows exist only in the low-power grade (Section 17). Each of
these gates clocks one SRAM port of a table copy or of the accumulator, and
opens at every edge at which that port reads or writes. Initialization
writes at the edges of pairs 0 to 127 (Section 10.1).

Full scan has 16 chains. Chains 0 to 14 hold the clk domain, balanced to
within one flop, and chain 15 holds the cfg_clk domain. The reset
synchronizers stay off the chains, and no chain ends on a synchronizer's
first stage. The scan flop SDFHx1 has only an inverted output, so the
inversion count of each chain is recorded.

12 Floorplan, power grid and clock tree
=======================================

12.1 Size
---------

The first synthesis of the full RTL with ``LANES = 2`` gave the cell counts
below (LVT and SLVT at SS, every register kept). Cells that no register names
are counted with the unit whose registers they feed.

================= ======= ========
Unit              Cells   Share
================= ======= ========
lane 0            14,399  35.3%
lane 1            14,094  34.5%
adaptation        6,843   16.8%
energy            2,317   5.7%
look-ahead        1,068   2.6%
control           901     2.2%
table copies      912     2.2%
top and resets    269     0.7%
total             40,803
================= ======= ========

The lanes are smaller than planned (14,200 cells each against 18,000) and the
adaptation larger (6,800 against 4,000), because its scale unit divides four
dimensions in an eight-stage pipeline. A third lane would add about 15,500
cells (lane, table copy and wider energy unit) and three macros, giving about
56,300 synthesized cells against 40,800 with two. The target of about 50,000
is stated in placed cells, which add repair, clock and hold buffers (6% at the
first placement, before the clock tree), so two lanes come nearest it
(about 45,000 to 48,000 placed cells against 60,000 or more with three).
``LANES`` stays 2, and the planned size becomes about 47,000 placed cells.

12.2 Placement
--------------

The outline is a 1.2:1 rectangle, long side east-west, at a starting
utilization of 56% (every flop counted at the scan flop's area, plus
1,404 um2 of macros, over the core area). The core height steps by 2.16 um,
so that a macro flush with the north edge stays on the M4 track grid of its
pins. The outline below is frozen with the RTL (commit 41e782f) and given to the
floorplan as fixed numbers. The outline that the cell area would give at
56% is still derived and printed. Since the register clones are now made
after global placement, the start utilization is taken on the netlist
after cloning (56.2% on the closing layout), and the floorplan's netlist
fills 55.0%.

========== ===================== ============
Outline    Width x height (um)   Area (um2)
========== ===================== ============
die        137.376 x 114.480     15,727
core       130.356 x 110.160     14,360
========== ===================== ============

The five macros stand upright, flush with the north or south core edge,
mirrored so that their pins face east. The look-ahead (north) and history
(south) stand at x = 10 um from the core edge, the table copies at 30 um
(copy 0 north with lane 0, copy 1 south), and the accumulator at 50 um,
north beside lane 0. The west edges then leave channels of 11.6 um between
columns. Each macro keeps a 2 um halo, and cells are kept 4 um off its pin
edge, where the router staggers the vias of 210 pins at the minimum M4
pitch. A column also moves east by placement sites until no M5 track runs
through the 24 nm strip of its pins, since such a track drew a via onto
every pin and left spacing faults (run record 03).

Symbol pins are on the west edge, LLR pins on the east edge, ordered by lane
and dimension with lane 0 north, both on M4 and M6. The control, scan,
reset and clock pins are on the south edge on M5 and M7, with ``clk`` at the
centre. Every switching port has a buffer next to its pin. ``scan_en`` gets
a buffer tree, and ``test_mode`` stays direct because it is held in every
mode.

Registers are cloned from placed timing, not in synthesis. After the
timing-driven global placement, each register whose sinks (counted through
buffers and inverters, scan inputs left out) exceed 24, or that starts a
failing path with more than 8 sinks, loses its repeater tree. Its sinks are
split into groups of at most 16 by halving their bounding box, and each
group gets a clone at its centre, with one inverter for the sinks that took
the inverted value. The register keeps the group nearest to it. Placement
then goes on from there, the chains are ordered and stitched again with the
clones, and the cells are legalized. Registers behind clock gates and the
control crossing keep the clones that the RTL writes out.

12.3 Power grid
---------------

M1 and M2 carry the followpin rails. Vertical M9 straps, 1.6 um wide, stand
in pairs every 20 um, centred on the macro columns, and join the rails
through via stacks of four cut columns. A full-width stack left a 1.6 um
landing on M7, over that layer's 640 nm width limit. One more VDD strap
stands 2 um inside the east core edge, since the last pair ends 17.5 um
short of it. Over each SRAM a macro grid drops from M9 to the macro's M4
supply stripes. The M9 straps are the supply pins.

Horizontal M8 straps, 0.4 um wide, lie over rails of their own net every
3.78 um, VSS seven rows above VDD. They are built after the rest of the
grid with a keep-out over every M9 stack column, because the grid generator
takes any strap between two joined layers as an obstruction, its own net's
too, and drops the stacks beneath it (PDN-0179). Each strap piece joins M9
under a strap of its own net and its rail in the middle. The static drop
limit is 3% per rail with 1.2 mW for each SRAM, measured in sign-off with
the supplies on the M9 pins.

12.4 Clock tree
---------------

The clk pin is at the south centre. The tree is built from the pin, so the
builder's top levels run from the pin to the sink centroid near the core
centre, with clock wires rated on M5 and a skew bound of 30 ps. A hand-built
trunk to the core centre was tried first, and the builder then drove all
1,083 ungated sinks from one buffer (run record 02). The SRAM clock pins are
taken off the tree while it is built, and each SRAM then gets its own
buffer, fed from the input of the nearest leaf buffer, so that it is clocked
at leaf depth. Port registers stay within 30 ps of the mean arrival.
cfg_clk has a small tree of its own from its pin.

13 Timing
=========

Setup is signed off at SS and hold at SS and FF, with 5% OCV, 28 ps setup
and 8 ps hold uncertainty, and a 10% derate on the typical-only SRAM views.
Figures that rest on the SRAM views are estimates.

=============================== =================================================
Path                            Budget
=============================== =================================================
sym_* to input register         941 - 420 - 28 = 493 ps
output register to llr_*        941 - 380 - 28 = 533 ps
table read to scale register    SRAM read 240 ps with derate, forwarding mux
window loop                     one 26-bit adder
lane stages                     worst slack of the stages at edges ``t + 135``
                                to ``t + 139`` within one 50 ps band at SS
cfg_* ports                     2 ns of the 4 ns period, in and out
cfg to clk held data            one clk period (941 ps) by set_max_delay
=============================== =================================================

DMAP is a single flat level, so flat timing across a hierarchy does not
apply. The budgets of the 842 ps speed grade are given in Section 16.2.

14 Verification
===============

A bit-exact Python reference model (``model/``) produces the expected
``llr_valid`` and ``llr_data`` of every cycle for the test inputs in
``tests/cases/``. The self-checking testbench compares them in every cycle,
checks that outputs hold while ``llr_valid`` is low, and checks that the
latency is constant. The workload run is an unbroken stream and prints
``FIGURE lane_mbaud`` and ``FIGURE latency_cycles``.

15 Compact outline
==================

The compact outline carries the release 1.2 logic in a die about 11% smaller
than the frozen one, as a design of its own (``dmap_compact``, release 1.2c).
Its RTL, registers, timing targets and pin order are those of release 1.2.
The outline, the macro columns, the grid and the spare cells follow from the
smaller core.

The requirements give the frozen outline a starting utilization of 56%. The
compact outline is held instead to its own die-area goal of at most
14,000 um2, which the limits of ``dmap_compact`` state, and that goal sets its
start near 64%. The 64% is the compact's own floorplan target. Release 1.2
keeps its outline and its 56%, and the floorplan check holds each layout to
its own figure.

15.1 Size
---------

The cell area is counted as for the frozen outline (Section 12.2): every flop
at the scan flop's area (0.3645 um2), the five macros, and the netlist after
register cloning. The release 1.2 synthesis gives the figures below. Cloning
added 174 um2 to the release 1.0 netlist (54.98% to 56.19% of its core), and
the same growth is assumed here.

=================================== ============
Item                                Area (um2)
=================================== ============
cells of the 1.2 synthesis (41,580) 6,558.1
five macros                         1,404.5
register clones, as in 1.0          174
after cloning                       8,136.6
=================================== ============

The die stays at 1.2:1 with 2.16 um core margins north and south and 3.51 um
east and west, and the core height steps by 2.16 um as before. The table
gives the three outlines around the 14,000 um2 goal.

============ ================ ================= ============ ===========
Core height  Die (um)         Core (um)         Die (um2)    Start
============ ================ ================= ============ ===========
101.52       127.008 x 105.84 119.988 x 101.52  13,442       66.8%
103.68       129.600 x 108.00 122.580 x 103.68  13,997       64.0%
105.84       132.192 x 110.16 125.172 x 105.84  14,562       61.4%
============ ================ ================= ============ ===========

The middle outline is the only one at or under 14,000 um2 that starts near
64%, and it is the compact outline. The core runs from (3.510, 2.160) to
(126.090, 105.840), 2,270 sites by 384 rows, and holds 12,709 um2.

The release 1.0 layout shows what the flow adds after cloning. The table
gives its area by class, counted as above, and the compact's end figure with
the same additions and the spare cells.

======================= =============== ==================
Class                   Release 1.0     Compact outline
======================= =============== ==================
after cloning           8,069 (56.19%)  8,137 (64.0%)
logic, resized          -60             -60
port buffers            28              28
repair buffers          202             202
clock tree              115             115
hold buffers            217             217
spare cells             none            42
final                   8,570 (59.68%)  8,681 (68.3%)
======================= =============== ==================

The compact is expected to end near 68%. Resizing, buffer removal and the
port buffers nearly cancel, and hold buffers are the largest and least
certain class. The repair classes are kept at their release 1.0 size, and a
layout that ends above 70% is read for the cause before it goes on.

15.2 Pins
---------

Pins keep the edges, order and layers of release 1.2, with 4 um corner
keep-outs. ``clk`` sits at the south centre with 3 um kept clear on each side.
The south edge holds the scan pins of chains 0 to 7, ``test_mode``,
``scan_en`` and ``rst_n`` west of ``clk`` (19 pins), and the control port
(``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_ack``, 8 address,
32 write and 32 read data bits) with the scan pins of chains 8 to 15 east of
it (93 pins). The east and west edges are 6.48 um shorter and the south edge
7.78 um shorter than on the frozen outline. The table gives the pitch that
each edge needs, with pins alternating between two layers.

====== ===== ============ ======== ================ ==============
Edge   Pins  Span (um)    Pitch    Same layer       Layer minimum
====== ===== ============ ======== ================ ==============
west   65    100.0        1.56     3.13 (M4, M6)    0.048, 0.064
east   145   100.0        0.69     1.39 (M4, M6)    0.048, 0.064
south  19    57.8 (west)  3.21     6.42 (M5, M7)    0.048, 0.064
south  93    57.8 (east)  0.63     1.26 (M5, M7)    0.048, 0.064
====== ===== ============ ======== ================ ==============

The east half of the south edge is the densest, at 26 times the M5 track
pitch between pins of one layer, and the east edge follows at 29 times the
M4 pitch. Every pin keeps free tracks on both sides.

15.3 Macros
-----------

The data flow is unchanged (symbols enter from the west, the look-ahead,
history and table copies feed the lanes, LLRs leave to the east), so the
macros keep their arrangement. They stand upright and mirrored with pins
east, flush with the north or south core edge, with the column pitch of
20 um. Each keeps its 2 um halo and the 4 um keep-out on its pin edge, which
the via staggering of its 210 signal pins still needs.

The core loses 1,651 um2, and three quarters of it would come out of the
region east of the last column's keep-out, where the lanes are placed. The
columns therefore move 4 um west, to 6, 26 and 46 um from the west core edge,
which gives 415 um2 back to that region. The strip west of the first column
keeps 4 um of rows beside the symbol pins, enough for the 65 port buffers and
the input registers.

The table compares the area that the macros take, with halo and keep-out,
and the density that the lanes (69.8% of the cells, 4,699 um2) would reach
if they were placed east of the last column alone.

=============================== ============= ============= =============
Item                            Frozen        Compact,      Compact,
                                              columns 10    columns 6
=============================== ============= ============= =============
core (um2)                      14,360        12,709        12,709
macros with halo and keep-out   2,556 (17.8%) 2,556 (20.1%) 2,556 (20.1%)
free area (um2)                 11,804        10,153        10,153
cell density in the free area   57.0%         66.3%         66.3%
region east of the columns      7,490         6,244         6,658
lane density in that region     62.7%         75.3%         70.6%
gap between north and south     43.0 um       36.5 um       36.5 um
=============================== ============= ============= =============

The channels between columns stay 11.64 um wide, with 5.6 um of rows between
one macro's keep-out and the next one's halo. A column pitch of 18 um would
free 4 um more for the lanes but leave 3.6 um of rows in each channel, too
narrow for the read and write logic that sits there beside the macro pins.

15.4 Power grid
---------------

The static drop of release 1.2 (2.32% at 59.9 mW, sign-off run S11) was read
by location before the compact's pitch was chosen. Its worst points are the
five SRAM clock buffers (BUFx12f, each driving both clock pins of one SRAM),
at 2.27% to 2.33% beside the north and south core edges, while the cells
around them read about 0.6%. Cells in the middle of the core read at most
0.68% under an M9 pair, 1.47% 9 um from one, and 1.74% in the east strip
beyond the last pair.

The drop of a lane cell grows with the power density, and the lane region
shrinks by a factor of 1.07 with the columns moved west (1.20 without), so a
factor of 1.25 covers the region and the growth to the end utilization. The
SRAM clock buffers keep their load, their macro grid and their place beside
the macros, so their drop grows only with that of their neighbours.

=========================== ============ ============== ==============
Point                       Release 1.2  Factor         Compact
=========================== ============ ============== ==============
lane cell, 9 um from a pair 1.47%        1.25           1.84%
lane cell, east strip       1.74%        1.25           2.18%
SRAM clock buffer           2.33%        1 + 0.25 x 0.6 2.48%
=========================== ============ ============== ==============

The pitch stays 20 um. The estimate keeps 0.5 points under the 3% limit, and
a 10 um pitch would double the via stacks that cross M2 to M7 in a core whose
routing is the main risk. The pitch must divide the 20 um column pitch,
since each SRAM needs a pair over it for its macro grid. Each pair (VDD,
1 um gap, VSS, 4.2 um wide) is centred on a column, so the pairs start 8.08
um from the west core edge and every 20 um after it. The last pair ends
10.3 um short of the east core edge. The added VDD strap 2 um inside that
edge feeds VDD there, and the VSS rails of the east strip reach the last
pair over 10.3 um, as cells midway between two pairs do.

The limit is the specification's, measured by sign-off on the routed layout
with the supplies on the M9 pins and the workload's activity, for each rail.
If the first routed compact reads over 2.85% on either rail, the pitch moves
to 10 um. The drop that the DSP top level adds above the M9 pins is not in
that figure.

15.5 Spare cells
----------------

The compact gets 36 groups of the release 1.1 mix (two each of INVx2, BUFx2,
NAND2x1 and NOR2x1, one each of AOI22x1, OAI22x1, AND2x2 and OR2x2, and two
tie-low cells), 504 cells and 42 um2 in all. The groups stand on a 6 x 6 grid
over the core, 20.4 um apart east-west and 17.3 um north-south. They are
added after register cloning and before legalization, so that the placer
settles the logic around them. A group whose grid point falls on a macro,
its halo or its keep-out moves north or south, toward the core centre, to
the first free row past that box, so that it lands in the gap between the
north and south macros and never in a channel. Their inputs stay on the tie
cells, and repair leaves them as they are.

15.6 Placement and congestion
-----------------------------

The metric adders and minimum trees of the eight dimensions are the
congestion risk. The scale and prior registers feed every dimension of a
lane, and cloning from placed timing splits any register past 24 sinks or
with more than 8 sinks on a failing path, so the length of their wires
matters more than their count.

Global placement keeps the target density of 0.70 of the frozen flow, above
the 66.3% that the cells fill of the free area. The first layout is judged
at global route, and it goes on to detailed routing only when these hold:

* no overflow on M2 to M7 after the router's congestion iterations,
* setup at SS after repair on global routes within 30 ps of zero, and hold
  at FF met,
* the lane stages within their 50 ps band.

If the adder trees overflow, the placement padding of their cells and the
macro columns are the next steps, and the grid's pitch comes third. Each
step is taken from the congestion map, the worst paths and the layout
picture of the run before it.

16 Speed grade
==============

The speed grade ``dmap_fast`` (release 1.2f) runs the release 1.2 function,
cycle for cycle, with ``clk`` at 842 ps (1.1875 GHz) instead of 941 ps. A
slice then carries 2.375 GBd, and the 64 slices of the DSP carry 152 GBd in
place of 136 GBd. It is hardened in the release 1.0 outline with the same
signal and supply pins, so that it drops in where release 1.2 sits. The die
cannot grow, because the next 1.2:1 outline on the row grid (139.968 x
116.640 um, 16,326 um2) is over the die-area goal of 15,727 um2.

Its RTL is the release 1.2 RTL. Synthesis for 842 ps already closes the
layout, which has passed the layout and timing groups of sign-off
(Section 16.3). The logic changes of Sections 16.4 to 16.6 are made only
for a unit that misses its pass figure (Section 16.11), and each keeps the
schedule of Section 5.1.

16.1 Design point
-----------------

The limits of the speed grade are listed below against those of release
1.2. The port budgets keep their absolute values, because the wiring
outside the block gets no faster with the clock.

=========================== ================== ==================
Figure                      Release 1.2        Speed grade
=========================== ================== ==================
main clock                  941 ps             842 ps
setup, hold uncertainty     28 ps, 8 ps        28 ps, 8 ps
sym_* input delay           420 ps             420 ps
llr_* output delay          380 ps             380 ps
cfg_* delays                2 ns of 4 ns       2 ns of 4 ns
lane rate                   1,062.5 MBd        1,187.5 MBd
latency                     139, at most 148   139, at most 148
die                         15,727 um2         at most 15,727 um2
static drop per rail        at most 3%         at most 3%
SLVT share of cells         at most 28%        at most 28%
=========================== ================== ==================

The drop is taken with 1.2 mW for each SRAM, as in Section 12.3. The speed
grade follows the four rules below, and they bind every change of
Sections 16.4 to 16.6.

1. No stage edge moves and none is added. The latency stays 139 cycles and
   VERSION reads ``0x00000102``. Every register that applies a control field
   stays at its release 1.2 edge (Section 9.1).
2. The window loop keeps its synchronous clear from the main reset. Any gain
   in the loop comes from a faster 26-bit adder, and the same holds for the
   ``window0`` adder.
3. A unit that keeps every register in place and meaning is proven
   equivalent to its release 1.2 version with the equivalence checker, as
   the releases were. Where registers move, the locked testbench, the three
   new benches (control edges, scale unit and LLR dimension) and the model
   are the proof.
4. A multicycle or false path inside one clock needs a proof or a bench
   assertion. None is proposed here.

16.2 Budgets
------------

The budgets of Section 13 become those below at 842 ps.

=============================== ===================================================
Path                            Budget
=============================== ===================================================
sym_* to input register         842 - 420 - 28 = 394 ps
output register to llr_*        842 - 380 - 28 = 434 ps
cfg_* ports                     2 ns of the 4 ns period, in and out
cfg to clk held data            one clk period (842 ps) by set_max_delay
request into its synchronizer   one clk period (842 ps) by set_max_delay
register to register            842 - 28 = 814 ps less clock-to-Q, setup and skew
table read to scale register    SRAM read 240 ps with derate, forwarding mux
window loop                     one 26-bit adder
lane stages                     worst slacks at ``t + 135`` to ``t + 139``
                                within one 50 ps band at SS
=============================== ===================================================

The block keeps 99 ps less of each port path, a fifth of the 493 ps input
share at 941 ps. On the worst lane paths of the routed baseline, clock-to-Q
takes 80 to 100 ps, setup 34 to 46 ps and clock skew, net of reconvergence,
34 to 44 ps. That leaves 595 to 639 ps of logic and wire in the five
stages, 99 ps less than the same cells would have at 941 ps.

16.3 Baseline
-------------

Two layouts were timed at 842 ps with the functional constraints of the
speed grade and the path classes of run record 06, to which the clock gate
enables and the scan inputs are added. The first is the routed release 1.2
layout, whose netlist was synthesized for 941 ps, with the parasitics of its
sign-off run. The second is the baseline. It is the release 1.2 RTL
synthesized for 842 ps and laid out in the release 1.0 outline by the
release flow, with the spare groups of the compact (Section 15.5). The
baseline was timed once placed, with estimated parasitics and ideal clocks,
and once routed, with the parasitics of sign-off run S14s. The table
gives the worst setup slack at SS in ps, with the failing endpoints in
brackets, and the worst hold slack at FF of the routed baseline.

=========== ================== ============== ============== ============
Class       Release 1.2 layout Baseline,      Baseline,      Hold at FF,
                               placed         routed         routed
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

The release 1.2 netlist misses by 43.5 to 78.9 ps in seven classes, close
to its 941 ps margins less 99 ps. The classes hold 2,390 of its 2,424
failing endpoints, so at least 34 lie outside every class. Synthesis for
842 ps recovers all of it. It gives 43,017 cells and 6,711.0 um2 with every
flop at the scan flop's area, which is 1,437 cells and 152.9 um2 more than
the release 1.2 synthesis, and its SLVT share rises from 17.9% to 18.7%.
The placed baseline misses by up to 19.1 ps before the clock tree. Timing
repair brings the flow's worst slack to +14.4 ps after global routing and
+15.5 ps after detailed routing, with 3,293 hold buffers and 2,365
remapped cells. Sign-off on the routed baseline gives +21.7 ps at SS, on
the path of the product row (``prior57_q`` of lane 0 to a ``level5``
register), and +9.7 ps hold at FF, against +20.1 ps and +9.6 ps for release
1.2 at 941 ps.

The routed baseline was also timed by register group. The groups that the
classes hide or leave out are listed below with their worst setup slack at
SS. A figure that starts or ends at an SRAM is an estimate on the
typical-only view.

=========================== ============== ==================================
Registers                   Edge           Setup (ps)
=========================== ============== ==================================
multiplier (product class)  t+135          +21.8, from ``align_data``
bins of both lanes          t+132          +26.0, from ``bin_shift0``
scale unit stages 1 to 8    u+142 to u+149 +24.9 (stage 8) to +33.1 (stage 5)
window accumulator          p+3            +28.6
held word at a table write  u+150          +116.9, from ``init_q``
clip counts                 s+1            +44.2
=========================== ============== ==================================

The layout groups of sign-off ran on the routed baseline (commit 4d6fdd2)
as sign-off run S14p, and the slack, clock and electrical groups as S14s.
Every group that ran passed. The figures are listed below.

=============================== ============================================
Figure                          Routed baseline
=============================== ============================================
synthesized cells               43,017
cell area                       7,479.7 um2
wire length                     232,010 um
setup at SS, hold at FF         +21.7 ps, +9.7 ps (S14s)
power on the workload at TT     66.83 mW
static drop, VDD                1.98% (13.8 mV)
static drop, VSS                2.49% (17.4 mV)
passed in S14p                  grid, routing, DRC, LVS, placement, macros,
                                equivalence, crossings, SDC, constrained,
                                exceptions
=============================== ============================================

The DRC deck ran on 36 of the die's 168 windows, and LVS traced metal to
the cell pins without extracting devices. Power and drop rest on the
typical-only SRAM views and the 1.2 mW assumed for each SRAM. The function
groups of sign-off (bench, coverage, mutants, gate simulation) were not part
of either run.

The baseline therefore closes with the margin of the releases and no logic
change. The gains that the 941 ps netlist would need (74.2 to 78.9 ps in
the lane stages and the adaptation, 49.0 ps at the output and 43.5 ps in
the window loop) are supplied by synthesis for 842 ps. The pass figures,
and the steps that follow a miss, are given in Section 16.11.

16.4 Lane stages
----------------

Every change of the lanes keeps the registers of Section 5.1 in place and
meaning. Each changed lane unit is proven equivalent to its release 1.2
version, and the LLR dimension bench runs on each changed dimension.

The worst path of each lane stage on the routed baseline was read cell by
cell. The adders on it are ripple chains of FAx1 carry outputs and MAJx2
cells, 20 to 53 ps a cell, but the chain on the worst path is 11 to 14 cells
long, not the width of the word. Below it, carry-save rows take the low bits
of the level terms and metrics, and carry-skip gates (AO332, OA21) take
those of the subtractor. The metric adder carries its bits from about 16 to
22 in AOI22 and OAI22 pairs at about 20 ps a bit. A FAx1 carry at 20 ps slew
and 1.44 fF takes 24.3 ps at SLVT, 29.4 ps at LVT and 37.2 ps at RVT (SS),
so a cell gains about 17% from LVT and 35% from RVT. The table gives each
path with its slower cells and what SLVT in their place would gain.

=========== ================== ================ ============== ===========
Stage       Worst endpoint     Carry cells      LVT, RVT delay SLVT gain
=========== ================== ================ ============== ===========
product     ``level5[20]``     14, mean 32.2 ps 257 ps, 0      up to 44 ps
metric      ``metric4[22]``    12, mean 30.7 ps 0, 0           0
minimum     ``min_zero1[9]``   none             108 ps, 0      up to 18 ps
difference  ``delta0[27]``     11, mean 35.4 ps 241 ps, 0      up to 41 ps
output      ``llr_data[30]``   none             27 ps, 420 ps  up to 150 ps
=========== ================== ================ ============== ===========

This Vt lever lets the sizer put SLVT cells on one stage. It keeps every
register and its logic, so the flow's own equivalence proof covers it. The
gain is an upper bound, because the paths just behind the worst one hold
other cells. The SLVT share is 20.71% against the limit of 28%, which leaves
about 3,770 of the 51,758 cells.

The changes of each stage are listed below in the order in which they are
made, with the expected gain at SS and the added area for all eight
dimensions. Gains and areas are estimates.

=========== ======= ============================================== ============ ==========
Stage       Edge    Change                                         Gain         Area (um2)
=========== ======= ============================================== ============ ==========
product     t+135   Vt lever                                       up to 44 ps  0
product     t+135   Booth recoding of ``s * r``, with carry-select 20 to 40 ps  35
                    level-term adders (3 bits), as one step
metric      t+136   carry-select final adders, bits 20 to 27       46 ps        178
minimum     t+137   Vt lever                                       up to 18 ps  0
minimum     t+137   all six pairs compared at once in each tree    200 ps       240
difference  t+138   Vt lever                                       up to 41 ps  0
difference  t+138   carry-select subtractors (3 bits)              43 ps        26
output      t+139   Vt lever                                       up to 150 ps 0
output      t+139   rounding carry beside a 6-bit increment        150 ps       about 0
=========== ======= ============================================== ============ ==========

A carry-select block adds the bits from its lowest bit to the top of the
word twice, with carry in 0 and 1, and a buffered select (about 40 ps) takes
the right sum on the carry into the block. The worst path then ends at the
select, so the gain is read from the path as the arrival at the register
less the arrival of the carry into the block and 40 ps. On the difference
path the carry into the upper three bits arrives at 931.8 ps against
1,027.1 ps at ``delta0[27]``, a gain of 43 ps. On the product path it
arrives at 927.9 ps against 1,024.3 ps at ``level5[20]``, a gain of 56 ps.
A block costs a full adder (0.204 um2) and a select (0.131 um2) per bit and
a buffer, 1.1 um2 for three bits and 2.8 um2 for eight.

The product stage loads ``product`` and ``level1`` to ``level7`` at
``t + 135`` from the held word (``t + 134``), the symbols and the priors.
Two paths set it, 0.1 ps apart. The level-term adder from a prior register
(``prior57_q`` to ``level5``, +21.7 ps) is also the worst path of sign-off,
and the multiplier from the symbol (``align_data`` to ``product``) reads
+21.8 ps. A change to one leaves the stage at the other, so the Booth
recoding and the level-term carry-select are made together, and the stage
gains what the multiplier gains. Radix-4 Booth recoding of the 8-bit
symbol gives four partial products (0, s or 2s, with either sign) in place
of eight. A negative digit adds a one at the lowest bit of its row. The
ones of digits 0 to 2 fit in the free low bits of the row above, but the
one of digit 3 makes column 6 five bits deep, so the tree needs three
full-adder levels in place of four. One level is saved (FAx1 A to SN, 54 to
62 ps at SS LVT), and the Booth encoder with its buffered select takes the
place of an AND gate, so the multiplier gains 20 to 40 ps. The area stays
about 30 um2 per dimension. Each lane has its own copy of the prior
registers, which can be placed beside that lane's level adders. A register
stage for the priors would move the edge at which a prior write takes effect
and is not allowed.

The metric stage loads ``metric0`` to ``metric7`` at ``t + 136``. Each
metric keeps its carry-save row of ``c``, ``8 sr`` and ``sr``. Its worst
path ends at bit 22 of the 28-bit final adder, below the upper three bits,
so a three-bit block would gain nothing. The block therefore starts at bit
20, whose carry arrives at 927.7 ps against 1,028.2 ps at ``metric4[22]``,
and gains 46 ps. The path is all SLVT, so the stage has no Vt lever.

The minimum stage loads the six minima at ``t + 137`` through two levels of
compare and select, and the second level waits for the first select. In the
changed form each tree of four metrics compares all six pairs of its metrics
at once and takes the least with a one-hot select. The six trees share pairs
with one another, and a dimension needs 24 comparators in place of 14. Ties
are broken by level index: a metric wins when it is less than every metric
of a lower level in its tree and not greater than every metric of a higher
level. Exactly one metric then wins, also when metrics are equal. With
``r = 0`` and equal priors (Section 4.1), ``M_3`` equals ``M_4`` in the tree
of levels 0, 3, 4 and 7, and level 3 wins. This case is added to the LLR
dimension bench. The least of four values does not depend on the order of
comparison, so the minima are unchanged. The change costs 240 um2
(1.67 points), because the stage is built of comparators, and no cheaper
change of its logic gains enough.

The difference stage loads ``delta0`` to ``delta2`` at ``t + 138`` through
one 29-bit subtractor each, which gets the carry-select on its upper three
bits.

The output stage loads ``llr_data`` at ``t + 139``. Its worst path is mostly
RVT, which gives it the largest Vt lever of the lane. In the changed form
the rounding carry into bit 12 is found from the low 12 bits of the
difference alone (bit 11 for a positive difference, bit 11 and any of bits
10 to 0 for a negative one). The six LLR bits are bits 17 to 12 plus that
carry, and the saturation to 31 and -31 is found from bits 28 to 12 and the
carry beside the increment. The result equals the rounding of Section 4 for
every difference, and the area stays about the same. The output stage has
the most slack of the lane, and it is changed only if it falls below its
pass figure.

16.5 Adaptation
---------------

The worst path of the adaptation class (+24.8 ps, an estimate on the
typical-only SRAM view) runs at ``u + 140`` from the accumulator word
through the forwarding select into the error sum of one dimension, and ends
at its top bit (``update_word[27]``). It passes six FAx1 carries on bits 0
to 6, where the 7-bit error enters, and then 102 ps of AND gates that
increment bits 7 to 13. The fire test is not on it. The scale unit divides
in eight stages at ``u + 142`` to ``u + 149``, two restoring steps a stage,
and its worst path in every stage runs through both steps in series. Stage
8 is the worst (+24.9 ps) and stage 5 the best (+33.1 ps).

The changes are listed below. The update changes are made in the order of
the table, and the fire test changes only if its own path misses. The
changes of the scale unit are chosen by the stage that misses. The unrolled
pair of steps serves every stage and comes first, and the start override is
made only when stage 1 alone misses.

============================== ============ ============== ============ ==========
Change                         Registers    Edge           Gain         Area (um2)
============================== ============ ============== ============ ==========
Vt lever on the update         update word  u+140          up to 48 ps  0
select of the increment on     update word  u+140          60 ps        6.5
bits 7 to 13 of the sums
fire test without increment    update word  u+140          40 ps        about 0
unrolled pair of steps         stages 1-8   u+142 to u+149 130 ps       255
start override of stage 1      stage 1      u+142          30 ps        about 0
============================== ============ ============== ============ ==========

The update path holds 280 ps of LVT cells after the SRAM, which bounds its
Vt lever. In the second change bits 7 to 13 of each sum are formed both as
they are and incremented, and the carry out of bit 6 selects one, which
replaces the AND gates with a 40 ps select.

The release 1.2 step takes a 14-bit remainder ``r`` and divisor ``d``, forms
``t = (2r - d) mod 2^15`` and sets its quotient bit where bit 14 of ``t`` is
clear. The unrolled stage forms three trials from ``r`` at once, all
modulo 2^15:

``t1 = 2r - d``, ``ta = 4r - d`` and ``tb = 4r - 3d`` (through a carry-save
row).

The first quotient bit ``q1`` is the complement of bit 14 of ``t1``. The
second is the complement of bit 14 of ``tb`` where ``q1`` is set, and of
``ta`` where it is clear. The new remainder is ``tb``, ``2 t1``, ``ta`` or
``4r``, modulo 2^14, as selected by the two bits. This is the pair of
release 1.2 steps rewritten, not a radix-4 choice of the largest digit, so
it keeps the 15-bit truncation and equals the release 1.2 stage for every
value of its registers, including a remainder above its divisor. Both forms
were compared in Python over all 2^28 pairs of 14-bit remainder and divisor
with no difference, and the equivalence checker proves it register for
register. The second subtractor leaves the path, and a carry-save row and a
four-way select join it. A stage of two steps carried 390 ps of adders in
run record 06, so the gain is about 130 ps. Each stage and dimension gains
one subtractor, one carry-save row and 14 selects.

Stage 1 can also select its start remainder (``sum`` or ``count``) on
``written_saturate`` ahead of the first step. Where the sum is at most the
count, two restoring steps from a remainder equal to the divisor give the
quotient bits 11 and the divisor back. Stage 1 can therefore step from the
count and replace its result with that pair at the end, where the select is
settled.

The fire test can be taken from the count before its increment, as
``count >= 2^rate - 1`` with a mask decoded from the rate register, which
keeps the rate field at its edge. A count of 255 must not fire, because the
8-bit increment wraps there. That count does not occur in operation, but the
equivalence check compares it.

Every register of the adaptation stays in place and meaning, and the unit is
proven equivalent to its release 1.2 version. The scale unit bench runs on
the changed unit as well.

16.6 Window loop and bins
-------------------------

The window loop loads ``accumulator`` at ``p + 3`` from its own value and
``difference_sum``, and ``window0`` at the same edge from ``accumulator`` and
``difference0``. The baseline gives +28.6 ps and +28.4 ps. The worst path
(``accumulator[0]`` to ``window0[24]``) ripples through 16 carry cells at
30.2 ps on average and ends in 110 ps of XOR and OR gates on the top bits.
If the loop falls under its pass figure, both 26-bit adders become
carry-select adders on their upper four bits. The last carry arrives at
947.7 ps against 1,057.3 ps at the register, which gives about 70 ps for
2.8 um2. The path holds only 39 ps of LVT cells, so the loop has no Vt
lever worth taking. The synchronous clear from the main reset stays as a
gate on the sum after the adder, where it is now.

The bins load at ``t + 132`` (``p + 4``) from the window, the registered
shift copies and the offset, through the shifter, a 27-bit subtraction and
the clamp. The baseline gives +26.0 ps. The bins have their own pass figure
(Section 16.11). If they miss, the Vt lever is taken first and the
subtraction then takes a three-bit carry-select. Its path was not read cell
by cell, so its gain is taken as that of the difference stage, 43 ps, for
2.2 um2. The shift and offset registers stay one edge ahead of the bins, as
Section 9.1 requires.

16.7 Other paths
----------------

The paths below need no change at 842 ps. The figures are those of the
routed baseline.

=================== ========= ========= ============================================
Path                Setup     Hold      Note
=================== ========= ========= ============================================
table read          +246.5    +176.8    estimate on the typical-only SRAM view
held-data crossing  +154.0    \-        ``port_addr`` to ``read_word_q``, 842 ps
control port        \-        +9.7      ``cfg_wdata`` to its input register
clock gate enables  +94.8     +103.4    ``init_q`` to the enable of ``u_scale_gate``
scan inputs         +145.4    +11.2     ``scan_in`` with the symbol port budget
symbol ports        +146.8    +20.2
LLR ports           +234.6    +46.6
=================== ========= ========= ============================================

The table read keeps one SRAM read and a select in its stage (``t + 133`` to
``t + 134``). Its spare time rests on the typical-only SRAM view, and no
logic is moved into that stage. The clock gates sit at the top of their
banks' subtrees and see the clock up to 171.6 ps before the last register of
the tree, which their enable paths pay. With +94.8 ps left, the gates stay
where the tree builder puts them. The held word at a table write and the
clip counts have no logic change planned, and only the Vt lever applies to
them.

16.8 Size
---------

The cell area is counted as the two checks count it. The floorplan check
takes the start after register cloning, with every flop at the scan flop's
area, which is the figure of Sections 12.2 and 15.1. The utilization check
(DMAP project checks, Section 2.3) takes the placed start from the placed
layout and the end from the final layout, with taps, filler and decap left
out. The table gives release 1.0 and the baseline by class, and adds the
changes of Sections 16.4 to 16.6 in two sets. The first set is the
carry-select adders and the increment select of the update (250.5 um2), and
the second adds the all-pairs minimum and the unrolled scale unit
(495 um2).

=========================== ============== ============== ============== ==============
Class (um2)                 Release 1.0    Baseline       First set      Both sets
=========================== ============== ============== ============== ==============
start after cloning         8,069.0        8,363.3        8,613.8        9,108.8
                            (56.19%)       (58.24%)       (59.98%)       (63.43%)
logic, placement            -160.1         -233.6         -233.6         -233.6
spare cells                 0              +42.0          +42.0          +42.0
buffers of placement        +201.9         +234.0         +234.0         +234.0
placed start                8,110.8        8,405.6        8,656.1        9,151.1
                            (56.48%)       (58.53%)       (60.28%)       (63.73%)
logic, after repair         +98.5          +57.8          +57.8          +57.8
buffers of repair           +29.4          +29.5          +29.5          +29.5
clock tree                  +114.9         +126.1         +126.1         +126.1
hold buffers                +216.9         +265.2         +265.2         +265.2
end                         8,570.6        8,884.2        9,134.7        9,629.7
                            (59.68%)       (61.87%)       (63.61%)       (67.06%)
=========================== ============== ============== ============== ==============

The baseline starts 2.05 points above release 1.0 on either counting. On the
placed counting, 1.54 points are the larger logic of the synthesis for
842 ps, 0.22 points more placement buffers and 0.29 points the spare cells.
Its repair adds 3.33 points against 3.20, mostly in hold buffers (48.3 um2
more). Release 1.2 keeps the start of release 1.0 and ends at 60.46% with
its spare and ECO cells. Sign-off prints 62.44% for the final baseline on a
counting of its own, which the checks do not use. The sets are taken to need the same repair
as the baseline, although their shorter paths should need less remapping.
Even with both sets the end stays under the 68.3% planned for the compact
outline (Section 15.1).

The start of the speed grade is a target with a tolerance, not a maximum.
Its settings give a target of 58%, above the 56% of the frozen outline
because the outline cannot grow. The floorplan check holds the start after
cloning to that target within one point (57% to 59%), and the utilization
check holds the placed start to one point below and two points above it
(57% to 60%). The baseline reads 58.24% and 58.53%. A change set raises the
target to its own start after cloning, rounded to a whole point, and the
settings change with the set: 60% with the first set and 63% with both.
The SLVT share is 21.42% placed and 20.71% at the end, against 18.28% for
release 1.2 and the limit of 28%.

The speed grade clones from 16 sinks, a margin of 8 below the limit as in
the compact outline, because timing repair copies gates in the fan-out of
the product registers: cloned from 20, five of them ended at 25 to 27
sinks. Its settings keep ``u_energy.difference_sum[18]`` whole. With a
clone of that register, timing repair rebuilt one gate to take both
copies, and sign-off's rtl check then paired none of the layout's clones
(run record 22). Release 1.2.1f holds 213 clones of 174 registers and
starts at 58.66% after cloning.

16.9 Power and static drop
--------------------------

Sign-off run S14p measured the baseline at 1.1875 GHz on the workload at
TT. The sets are estimates, with the dynamic power and leakage of the cells
scaled by cell area (1.034 for the first set and 1.100 for both) and the
SRAMs unchanged.

=========================== ============ ============== ==============
Part                        Baseline     First set      Both sets
=========================== ============ ============== ==============
SRAM views, dynamic         32.02 mW     32.02 mW       32.02 mW
SRAM views, leakage         0.64 mW      0.64 mW        0.64 mW
SRAMs, assumed              6.00 mW      6.00 mW        6.00 mW
cells, dynamic              28.07 mW     29.01 mW       30.87 mW
cells, leakage              0.09 mW      0.10 mW        0.10 mW
total                       66.83 mW     67.77 mW       69.63 mW
=========================== ============ ============== ==============

The estimate from release 1.2 had been 66.93 mW. The Vt lever adds
leakage only, and the cells leak 0.09 mW in all.

Both rails are worst at the rail pins of the SRAM clock buffer
``clkbuf_sram_46182`` (BUFx12f at 46.4, 34.3 um), as in release 1.2 (DMAP
hard macro: integration, Section 8). A static drop is linear in the
currents, and scaling every current by the cell factor bounds the drop of
the sets. The figures below are for 1.1875 GHz with the strap pitch of
20 um.

==== ================= ============== ==============
Rail Baseline (S14p)   First set      Both sets
==== ================= ============== ==============
VDD  1.98% (13.8 mV)   2.04%          2.17%
VSS  2.49% (17.4 mV)   2.57%          2.74%
==== ================= ============== ==============

The estimates from release 1.2 had been 2.22% and 2.72%. The strap pitch
stays 20 um. The M9 straps are the supply pins (DMAP hard macro:
integration, Section 2.2), and the speed grade must keep them to drop in
where release 1.2 sits. If a routed layout reads over 2.85% on either rail,
M8 strap pieces are added around the worst point. Splitting the buffer
would give no relief, because the two clock pins of an SRAM lie 0.144 um
apart on one edge and the load current stays at the same place. A smaller
drive saves only the buffer's internal current (6.6 uW of its 36.0 uW on the
baseline), so it is the second step. Neither step changes a pin.

16.10 Clock tree
----------------

The tree is built as in Section 12.4. Its figures from sign-off on release
1.2 and on the routed baseline (S14s) are listed below with the targets.
The early arrival at the clock gates is the tree builder's figure.

================================ ============= ============ ==============
Figure                           Release 1.2   Baseline     Target
================================ ============= ============ ==============
mean latency at SS               259.9 ps      282.7 ps     at most 300 ps
clock skew                       27.6 ps       25.8 ps      at most 30 ps
port registers from the mean     7.4 ps        16.3 ps      at most 30 ps
clock gate ahead of its banks    \-            171.6 ps     \-
================================ ============= ============ ==============

The bound of 30 ps at the port registers stays, because the port budgets
keep their absolute values. The builder keeps its skew bound of 30 ps. The
latency is held at 300 ps, because the 5% derate acts on the part of the
tree that launch and capture do not share, and that part grows with the
latency.

Useful skew is not used in the planned changes. The tight stages are
neighbours (the five lane stages lie within 21.7 ps and the eight scale
stages within 8.2 ps), and skew would only move slack from one stage to the
next. The one exception is the last step for the product stage. If it still
misses after its changes, the registers that launch its worst paths are
clocked up to 20 ps early: the prior copies of both lanes (``prior13_q`` and
``prior57_q``) and the last ``align_data`` stage. The paths into them can
pay for it. The priors load from the held control data under the one-period
bound (+154.0 ps in the control class), and the last ``align_data`` stage
loads from the stage before it through no logic. The 20 ps come out of the
hold margin of the paths they launch (+20.7 ps at FF in the product stage),
and hold buffers repair any other path that falls short. These registers
are a stated exception to the 30 ps skew target and are left out of the
skew figure. None of them is a port register, so the port bound is
unchanged.

16.11 Order of work
-------------------

The pass figure of every class of Section 16.3 is +15 ps at SS after
detailed routing, in the path report. The releases were signed off at +17.6
to +20.1 ps, and +15 ps is just under the least margin that any of them
kept. The register groups of Section 16.3 (bins, scale unit stages, window
accumulator, held word at a table write and clip counts) are held to the
same figure, and so is the "all" row, which covers every endpoint outside
the classes. At global route, after repair, the figure is +10 ps for each of
them (the baseline reaches +14.4 ps). The work runs in the order below.

1. The baseline has passed every check of the whole sign-off run S15
   except ``record``, which needs a first run with ``--record``. That run
   and the project checks (stage band, SLVT share, clock arrival,
   utilization against the 58% target) are made on it. If every figure
   passes, the baseline is the speed grade and no unit is changed.
2. Each class or group under its pass figure takes the next step of its unit
   in the order of Sections 16.4 to 16.6. A step is taken alone when its
   gain brings the class to +20 ps or more, and otherwise the step after it
   is taken with it. Each logic change is proven equivalent and run through
   the locked testbench, the three new benches and the model before the next
   one is made.
3. The netlist is synthesized for 842 ps, placed and routed globally, and
   judged at global route.
4. It goes on to detailed routing, repair and sign-off only when these hold
   at global route:

   * no gcell edge over its track count on M2 to M7 after the router's
     congestion iterations (the baseline leaves four edges over the adjusted
     capacity, each with free tracks),
   * setup at SS after repair at least +10 ps in every class and group and
     in the "all" row, and hold at FF met,
   * the five lane stages within 35 ps of one another, which keeps 15 ps of
     the 50 ps band for detailed routing.

A change can leave its stage far above the others (the all-pairs minimum
gains 200 ps). Such a stage keeps its change and is given back to the
sizer, with area recovery and LVT or RVT cells in place of SLVT on that
stage alone, until it lies within 35 ps of the least lane stage. The
minimum path holds 506 ps of SLVT cells, which RVT would slow by about
35%, enough to return the 200 ps. Where the sizer cannot return enough, the
change is cut down to the failing bits or trees.

Only the product stage has a step after its last change, the skew
exception of Section 16.10. For every other unit, a class or group that
still misses after its last step has no further change within the four
rules of Section 16.1, because the remaining gain would need a moved or
added stage edge. Such a layout misses the speed grade at 842 ps. It is
recorded with its slack, and 842 ps is not claimed for it. Overflow is met
first by padding the adder cells and then by the macro columns, as in
Section 15.6. A drop over 2.85% is met as Section 16.9 states.

17 Low-power grade
==================

The low-power grade ``dmap_low_power`` (release 1.2p) runs the release 1.2
function, cycle for cycle, with ``clk`` at 941 ps. Its goal is a power of at
most 53.9 mW on the workload at TT, 10% below the 59.90 mW of release 1.2.
It is laid out in the release 1.0 outline with the same pins and the spare
groups of the compact outline (Section 15.5).

The change is made in the SRAM wrapper. Each port clock of the two table
copies and of the accumulator passes through a clock gate of its own
(``dmap_clock_gate``), opened by the enable of that port. The wrapper
parameter ``GATED`` selects the gates for these three instances, and the
look-ahead and the history keep the free clock. The six gates add latches
but no flop, and no register is added, moved or changed, so the latency
stays 139 cycles and VERSION reads ``0x00000102``.

17.1 Power of release 1.2
-------------------------

Release 1.2 draws 59.90 mW on the workload at TT in the power check of
sign-off run S11, and the five SRAMs take 35.30 mW of it. Sign-off takes the
power of each macro from its Liberty view and adds the 1.2 mW that the
limits assume for each macro. The table gives the five macros and the
standard cells by class. The buffers and gates add up to the clock figure
of the sign-off report, the flops to its sequential figure and the other
logic to its combinational figure. The clock tree buffers include the five
SRAM clock buffers (0.161 mW).

===================================== ======== ========= ======= ======
Part (mW)                             Internal Switching Leakage Total
===================================== ======== ========= ======= ======
u_lookahead_unit.u_lookahead.u_macro  5.717    0.025     0.129   5.872
u_energy.u_history.u_macro            5.717    0.009     0.129   5.856
u_table_gen[0].u_table.u_sram.u_macro 5.723    0.004     0.129   5.856
u_table_gen[1].u_table.u_sram.u_macro 5.723    0.005     0.129   5.857
u_adapt.u_accum.u_macro               5.717    0.010     0.129   5.856
five macros, 1.2 mW each              \-       \-        \-      6.000
clock tree buffers (576)              1.642    2.470     0.000   4.113
clock gates (40 ICGx1)                0.027    0.021     0.000   0.048
flops (8,248)                         9.373    1.385     0.002   10.760
other logic                           4.145    5.455     0.079   9.679
total                                 43.786   9.385     0.726   59.897
===================================== ======== ========= ======= ======

The SRAM view (``fakeregfile_128x64``) charges 1.345 pJ at each rise and
each fall of ``rclk`` and ``wclk``, with no condition on the enables. A
clock pin therefore takes 2 x 1.345 pJ x 1.0625 GHz = 2.858 mW, and the two
pins of a macro 5.716 mW. That is the whole internal power (5.72 mW) of the
look-ahead, history and accumulator macros, and all but 0.006 mW of that of
a table copy, whose data pins charge 0.013 pJ a transition. The leakage of
the view and the assumed 1.2 mW do not depend on the clock.

The saving of this grade rests on that view, which charges a clock pin at
each edge whatever the enables. A compiled SRAM whose view charges a
disabled edge less would show a smaller saving.

17.2 Port clocks
----------------

The ten SRAM port clocks are listed below, with each gate named inside its
wrapper. The share is the part of the clk edges of the workload at which
the port reads or writes. It is the duty of ``ren_in`` or ``wen_in`` in the
activity that the power check of release 1.2 used.

============================= ===== =================== ============================================ ======
Wrapper                       Port  Clock               Enable                                       Share
============================= ===== =================== ============================================ ======
u_lookahead_unit.u_lookahead  read  free clock          tied high                                    1
u_lookahead_unit.u_lookahead  write free clock          tied high                                    1
u_energy.u_history            read  free clock          tied high                                    1
u_energy.u_history            write free clock          tied high                                    1
u_table_gen[0].u_table.u_sram read  g_gated.u_rclk_gate lookup read or readback                      0.3008
u_table_gen[0].u_table.u_sram write g_gated.u_wclk_gate initialization, adaptation or preload write  0.0656
u_table_gen[1].u_table.u_sram read  g_gated.u_rclk_gate lookup read or readback                      0.3089
u_table_gen[1].u_table.u_sram write g_gated.u_wclk_gate initialization, adaptation or preload write  0.0656
u_adapt.u_accum               read  g_gated.u_rclk_gate accumulated pair (``accumulate``)            0.8043
u_adapt.u_accum               write g_gated.u_wclk_gate initialization or accumulated pair           0.8301
============================= ===== =================== ============================================ ======

The look-ahead and the history read and write at every edge, with both
enables tied high. A gate there would open at every edge and save nothing,
while it would add its own power and its insertion delay to the macro
clock, so these four ports keep the free clock.

The workload lasts 4,973 cycles, and the 128 initialization writes make up
2.6 points of each write share of the table copies and the accumulator. A
longer run gives smaller write shares and a larger saving.

17.3 Estimate
-------------

A gated pin sees an edge only where its port reads or writes. It saves
2 x 1.345 pJ x 1.0625 GHz x (1 - share), which is 2.858 mW x (1 - share).
The saving of each gated pin on the workload is given below.

============================= ===== ====== ===========
Wrapper                       Port  Share  Saving (mW)
============================= ===== ====== ===========
u_table_gen[0].u_table.u_sram read  0.3008 1.998
u_table_gen[0].u_table.u_sram write 0.0656 2.671
u_table_gen[1].u_table.u_sram read  0.3089 1.975
u_table_gen[1].u_table.u_sram write 0.0656 2.671
u_adapt.u_accum               read  0.8043 0.559
u_adapt.u_accum               write 0.8301 0.486
total                                      10.360
============================= ===== ====== ===========

The 40 gates of release 1.2 take 0.10 to 3.92 uW each, the most in
``u_clip.u_count_gate``. Each new gate is taken at 4 uW, so the six add
0.02 mW. That figure leaves out the switching of the pin that a new
gate drives (13 uW for the 25 fF pin at each edge). In release 1.2 that
power is counted in the SRAM clock buffers, which the estimate keeps at
0.16 mW, although a gated pin switches only at its share.

The estimate is compared with release 1.2 and the goal below. The energy
per symbol is the power over the two symbols of each cycle (2.125 GBd).

================= ============ ============ ===============
Figure            Release 1.2  Estimate     Goal
================= ============ ============ ===============
SRAMs             35.30 mW     24.94 mW     \-
cells             24.60 mW     24.62 mW     \-
total             59.90 mW     49.56 mW     at most 53.9 mW
energy per symbol 28.2 pJ      23.3 pJ      at most 25.4 pJ
================= ============ ============ ===============

The estimate is 17% below release 1.2 and 4.34 mW under the goal. It keeps
the cells at their release 1.2 power, although the grade is synthesized and
laid out anew. The goal is missed only if the cells of the new layout draw
more than 28.9 mW, 18% above release 1.2.

17.4 Function
-------------

Each new gate takes the enable of its port or the inverted synchronized
main reset on ENA, and ``scan_en`` on SE, like the other gates of the main
domain. It opens at every edge at which its port reads or writes, at each
edge at which the synchronized main reset is in effect, and at each edge
while ``scan_en`` is high. The SRAM does nothing at an edge at which the
enable of a port is low, as the read port keeps its output word and the
write port its contents. An edge that a gate removes is therefore one at
which the SRAM does nothing, and its words and output stay those of release
1.2 at each edge.

The enables, addresses and write data are built as in release 1.2, and the
forwarding registers of a table copy stay on the free clock with the read
enable. Every port and register therefore follows release 1.2 cycle for
cycle. This holds for the forwarding on a read and a write of one address,
readback and its time-out, the 128 initialization writes, the edge of a
preload, the held bin and the held word. The cases in which the gated clock
could be expected to show are taken in turn below.

A readback never reads at the edge of a lookup in the same copy. It takes
copy 0 where lane 0 does not look up, and otherwise copy 1 where lane 1
does not. The read enable of a copy is the OR of its lookup read and its
readback, and the read address follows the lookup, so the read gate opens
at the edge of either, at the address of release 1.2. The wait for a free
copy and the time-out after 256 edges depend on the lookup reads alone,
which the gates do not change. RB_LO and RB_HI take the word at the edge
after the read, before a later read of the copy can replace it.

A preload never writes at the edge of an adaptation write, because it waits
for the first edge without one (Section 7.2). The write enable of a copy is
the OR of the initialization, adaptation and preload writes, so the write
gate opens at each of them, and the address and word are selected as
before. The preload keeps its edge, and a write to the held bin loads the
held word through ``u_scale_gate``, which is unchanged.

At power-up the words and the read output of a macro are X in the
simulation model. While the synchronized main reset is in effect the gates
open at each edge, so the macros see the edges of release 1.2 whatever
their enables are, including an enable that is still X. From the release,
initialization writes all words of both copies and of the accumulator at
the edges of pairs 0 to 127, and each of these edges opens the write gates.
The first lookup (pair 0 at edge 133) and the first accumulator read (edge
139 or later) then find initialized words in both releases. Until a port
first reads, its output keeps the X of power-up or the last word read
before the reset. No register takes that word, because the held word loads
only after a read or from a write, and the accumulator word is used only
after a read.

The main reset is asserted asynchronously at its synchronizer, so ENA can
rise close to an edge. ENA changes with the reset only where the enable of
the port is low, because it is high otherwise. An edge that is lost or
shortened at the assertion is therefore one at which the port does nothing.

At an edge with a read and a write of one address both gates open. The two
gated clocks come from one clk edge through like gates, so the read port
sees the write enable and address of the same edge, as with one free
clock, and the model returns X as before. In a table copy the forwarding
select, loaded at that edge on the free clock, replaces the X with the
written word. The accumulator never uses the X, because its read at
``u + 139`` takes the pending writes from the pipeline (Section 8.3). At an
edge with one port enabled only that pin sees the edge, and a read then
sees the write enable low, as in release 1.2.

While ``scan_en`` is high, SE holds the gates open and each gated clock
equals the free clock. The macros then see each shift edge with whatever
enables the shifting flops present, as in release 1.2, and initialization
rewrites them after the next main reset. The gates hold latches, not scan
flops, so the chains keep the flop count of release 1.2.

In test mode the synchronized main reset follows the ``rst_n`` port
(Section 10), so the new gates, like the other gates of the main domain,
open at each edge while the port is low. With ``scan_en`` low and ``rst_n`` high,
each gate follows its enable as in operation, and the cases above hold in
capture as well.

17.5 Clock tree
---------------

The shared clock tree stage joins every SRAM clock pin to the free clock
through one buffer per macro, which would cut the new gates out of the
layout. The grade therefore has a clock tree stage of its own. Before the
tree is built it takes each gated pin off its net together with the clock
input of its gate, as the shared stage does with the free pins, so that the
builder sees neither. After the tree it places each gate beside its macro
pin, 3 um off the pin on the macro's east edge, and clocks it from the
input net of the leaf buffer nearest the macro, the net that feeds the SRAM
buffer in release 1.2. A BUFx6f at the pin (``clkbuf_sram_N_rclk`` or
``clkbuf_sram_N_wclk``) then drives that pin alone. The look-ahead and the
history keep one BUFx12f for both pins, as in release 1.2.

The table gives the clock arrival at SS on the first layout of the grade,
with sign-off's parasitics (run S17), against release 1.2 (run S11). The
gate sits at the depth of the leaf buffers, and the gate and its buffer
take about 30 ps more than the BUFx12f of release 1.2.

=============================== ============= ==============
Arrival at SS (ps)              Release 1.2   Low-power grade
=============================== ============= ==============
flops, mean (maximum)           283 (303)     281 (301)
gate clock inputs               \-            245 to 255
gated SRAM clock pins           305 to 323    332 to 346
look-ahead and history pins     302 to 306    298 to 315
=============================== ============= ==============

The address, data and enable registers of each port stay on the register
tree, so the gated pins are clocked 50 to 65 ps after them. That adds setup
margin to the paths into the macros and takes it from the read paths out
of them. The worst read path at SS (accumulator read data to
``u_adapt.update_word``) keeps 58 ps. The flow repairs hold at the macro
inputs at both corners, as before. The enable of each gate is timed by the
clock gating check at the gate's clock input, about 30 ps ahead of the
leaf flops.

In release 1.2 both rails drop most at the rail pins of
``clkbuf_sram_05295``, the BUFx12f that drives both accumulator pins at
every edge (66.4, 110.4 um). Its place now holds the two BUFx6f of the
accumulator, each with one pin that it clocks at 80% and 83% of the edges.
VDD still drops most there, 9.0 mV against 13.3 mV, and VSS now drops most
at the east edge of the lanes (run S17).
