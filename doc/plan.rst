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

The cfg_clk side sees the main reset through its own synchronizer. While it
is asserted, that side neither captures read data nor raises ``cfg_ack``,
and it accepts no new request. A request that was registered before the
reset stays high and is performed after release and initialization.

10.2 Control reset
------------------

A control reset alone clears the handshake, the internal request,
``cfg_ack`` and ``cfg_rdata``. The address, write flag and data registers are
not reset, and a main reset leaves ``cfg_rdata`` as it was. The main side sees the request fall, abandons an
access it has not performed, and drops its acknowledge. After release, the
cfg_clk side accepts no request until the synchronized acknowledge is low.

10.3 Minimum lengths
--------------------

Both resets must be held low for at least 16 ns, which is 4 cfg_clk cycles
and 17 clk cycles. That covers two edges of the asserted synchronizer in
each domain and the return of the request and acknowledge. Both resets may
be asserted together and released in any order.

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

====================================== ======================= ================================================ =======
Gate                                   Bank                    Opens at                                         Reset
====================================== ======================= ================================================ =======
u_lane_gen[l].u_lane.u_gate_product    products, level terms   ``t + 135`` of each valid pair                   main
u_lane_gen[l].u_lane.u_gate_metric     metrics                 ``t + 136`` of each valid pair                   main
u_lane_gen[l].u_lane.u_gate_minimum    minima                  ``t + 137`` of each valid pair                   main
u_lane_gen[l].u_lane.u_gate_difference differences             ``t + 138`` of each valid pair                   main
u_lane_gen[l].u_lane.u_gate_output     LLR output register     ``t + 139`` of each valid pair                   main
u_table_gen[l].u_table.u_bin_gate      held bin of copy ``l``  ``t + 133`` of each pair that reads copy ``l``   main
u_table_gen[l].u_table.u_scale_gate    held word of copy ``l`` ``t + 134`` of each pair that reads copy ``l``,  main
                                                               and each table write to its held bin
u_adapt.u_carry_gate                   bin carry               ``t + 133`` to ``t + 138`` of each valid pair    main
u_adapt.u_error_gate                   squared errors          ``u + 139`` of each accumulated pair             main
u_adapt.u_update_gate                  new sums and count      ``u + 140`` of each accumulated pair             main
u_adapt.u_written_gate                 scale unit input        ``u + 141`` of each accumulated pair             main
u_adapt.g_stage[k].u_gate              scale unit stage ``k``  ``u + 141 + k`` of each firing pair              main
u_clip.u_count_gate                    CLIP0 and CLIP1         ``s + 2`` of each pair loaded with a clipped     main
                                                               LLR in either lane
u_ctrl.u_ctrl_gate                     CTRL                    ``w`` of each write of CTRL                      main
u_ctrl.u_bin_gate                      BIN                     ``w`` of each write of BIN                       main
u_ctrl.g_prior[l].u_prior13_gate       PRIOR13 of lane ``l``   ``w`` of each write of PRIOR13                   main
u_ctrl.g_prior[l].u_prior57_gate       PRIOR57 of lane ``l``   ``w`` of each write of PRIOR57                   main
u_ctrl.u_pre_lo_gate                   PRE_LO                  ``w`` of each write of PRE_LO                    main
u_ctrl.u_pre_hi_gate                   PRE_HI                  ``w`` of each write of PRE_HI                    main
u_ctrl.u_table_gate                    TABLE_CMD               ``w`` of each write of TABLE_CMD                 main
u_ctrl.u_rb_gate                       RB_LO and RB_HI         the edge after the table read of each readback   main
u_ctrl.u_word_gate                     read word               ``w`` of each read                               none
u_ctrl.u_read_gate                     ``cfg_rdata``           the cfg_clk edge that captures the read word     control
                                                               of each access, one edge before ``cfg_ack``
                                                               rises
u_ctrl.u_port_gate                     port write flag,        each cfg_clk edge at which the port is idle      none
                                       address and data
====================================== ======================= ================================================ =======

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
apply.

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
