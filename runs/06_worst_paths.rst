=================================================
Run 06: worst paths of the signed-off layout
=================================================

The signed-off layout (final DEF with SHA-256 prefix a9a50d91, judged
``SIGNOFF PASS`` by sign-off run S7 on commit 41e782f) was timed again by
path class with ``make paths``. The target runs ``scripts/report_paths.tcl``
in OpenROAD once at SS for setup and once at FF for hold, on the parasitics
that sign-off extracted and the functional constraints. Neither the layout
nor the parasitics were written. The reports are ``build/paths/paths_ss.txt``,
``build/paths/paths_ff.txt`` and ``build/paths/summary.txt``.

1 Classes
=========

Each class is found by a query on register, pin or port names, listed
below. The lane stages use the register groups of the stage balance check
(DMAP project checks, Section 2.4) and cover both lanes. Register endpoints
count at their D pins and at the SRAM inputs. Scan-input paths are timed
but belong to no class, and a query that starts from a register or a macro
keeps its worst path that ends on a functional pin. A pattern that matches
nothing, or a class left with no path, stops the run with a failure.

=========== ======= ==========================================================
Class       Query   Names
=========== ======= ==========================================================
product     to      ``u_dim.product``, ``level1`` to ``level7`` (t+135)
metric      to      ``u_dim.metric0`` to ``metric7`` (t+136)
minimum     to      ``u_dim.min_one*``, ``min_zero*`` (t+137)
difference  to      ``u_dim.delta0`` to ``delta2`` (t+138)
output      to      ``u_lane.llr_data``, ``valid_output`` (t+139)
sram_read   through outputs of the two table macros and the look-ahead macro
window_loop to      ``u_energy.accumulator``, ``window0``
adaptation  to/from every register and the macro under ``u_adapt``
sym_ports   from    ``sym_valid``, ``sym_data``
llr_ports   to      ``llr_valid``, ``llr_data``
control     from    ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``;
                    ``u_ctrl.port_*``, ``request``, ``ack_q``, ``read_word_q``
control     to      ``cfg_ack``, ``cfg_rdata``; ``u_req_sync.stage1``,
                    ``u_ack_sync.stage1``, ``u_ctrl.read_data``
=========== ======= ==========================================================

2 Results
=========

The worst setup slack at SS and the worst hold slack at FF of each class
are listed below. That slack is the margin left in the class. Depth counts
the logic cells plus the buffers and inverters between launch and capture.
The contributors are the three largest losses of the path. Cell delays are
grouped by kind (adders are FA, HA and MAJ cells, complex gates are AO, OA,
AOI and OAI, simple gates are AND, OR, NAND and NOR). Clock skew is the
launch latency less the capture latency and the reconvergence credit, and
the port budget is the external delay of the SDC.

=========== ======== ===== ============================================= ======= ======================================
Class       Setup ps Depth Setup limited by (ps)                         Hold ps Hold limited by (ps)
=========== ======== ===== ============================================= ======= ======================================
product     +28.6    17+5  adders 606, clock-to-Q 83, inverters 68       +23.4   clock skew 14, uncertainty 8, hold time 2
metric      +31.5    21+4  adders 606, clock-to-Q 101, inverters 64      +21.8   clock skew 21, uncertainty 8, hold time 7
minimum     +29.3    24+1  complex 639, clock-to-Q 116, simple 32        +25.4   clock skew 22, uncertainty 8, hold time 8
difference  +32.2    20+3  adders 581, clock-to-Q 97, inverters 50       +17.5   clock skew 20, uncertainty 8, hold time 6
output      +57.1    13+2  simple 377, complex 194, clock-to-Q 115       +28.8   clock skew 19, uncertainty 8, hold time 6
sram_read   +379.5   2+0   SRAM access 240, complex 181, clock skew 58   +184.1  uncertainty 8, hold time 5
window_loop +68.2    21+3  adders 432, complex 149, clock-to-Q 102       +33.4   clock skew 14, uncertainty 8, hold time 4
adaptation  +27.9    22+9  complex 257, adders 233, inverters 134        +15.0   clock skew 13, uncertainty 8, hold time 7
sym_ports   +239.8   1+5   port budget 420, buffers 159, clock skew 42   +9.7    clock skew 28, uncertainty 8, hold time 5
llr_ports   +294.7   0+2   port budget 380, clock-to-Q 139, inverters 60 +43.9   uncertainty 8, clock skew 4
control     +342.0   4+4   simple 163, buffers 148, clock-to-Q 89        +12.7   clock skew 17, uncertainty 8, hold time 2
all paths   +27.9    22+9  complex 257, adders 233, inverters 134        +9.7    clock skew 28, uncertainty 8, hold time 5
=========== ======== ===== ============================================= ======= ======================================

Three classes lie within 1.4 ps of the worst setup slack: the divider of the
scale unit (adaptation), the product stage and the minimum stage. Each is a
chain of 17 to 24 logic cells, mostly adders and complex gates, and wire
delay adds less than 5 ps to any of them, so logic depth sets the margin
rather than routing. The lane stages span 28.5 ps, inside the 50 ps band of
the timing plan (DMAP soft demapper: specification, Section 13). The worst setup path of the control
class is the held-data crossing from ``u_ctrl.port_addr`` to
``u_ctrl.read_word_q``, timed against its 941 ps ``set_max_delay``.

Every hold path is short, and its margin is the data delay less the capture
skew, the 8 ps uncertainty and the hold time. The symbol ports have the least
margin (+9.7 ps), because ``in_data`` is clocked 28 ps later than the
register at the mean arrival that their input delay refers to. The control
port follows with +12.7 ps.

3 Agreement with sign-off
=========================

The rows over all paths agree with sign-off within the rounding of its
figures, and they name the same paths as its reports. The script times with
the derates of the SDC (5% OCV), reconvergence pessimism removal, and
recovery, removal and clock gating checks, as sign-off does, so no setting
had to be changed.
Sign-off reads its own copies of the sequential views, whose clock-gate arcs
carry no condition, and the kit's views give the same worst slacks here.

=================== ============= ============ ===============================================
Figure              Sign-off (S7) This run     Path
=================== ============= ============ ===============================================
setup, func, SS     +27.886 ps    +27.8856 ps  ``divisor_q[1]`` to ``remainder_q[11]``, stage 3 to 4
hold, func, FF      +9.671 ps     +9.6715 ps   ``sym_data[59]`` to ``in_data[59]``
=================== ============= ============ ===============================================

4 Worst paths
=============

The lines below are taken from ``paths_ss.txt`` (adaptation and product)
and ``paths_ff.txt`` (symbol ports), with the middle of each path left out.

::

    # adaptation
    slack        +27.9 ps
    depth        logic cells 22, buffers and inverters 9
     102.68  382.69 v u_adapt.g_stage[3].g_dim[0].g_carry.divisor_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      26.99  429.12 v _54759_/CON (FAx1_ASAP7_75t_SL)
      25.80 1104.50 ^ _54896_/Y (AO22x1_ASAP7_75t_L)
     -28.00 1145.61   clock uncertainty
      19.05 1164.66   clock reconvergence pessimism
     -32.25 1132.41   library setup time
              27.89   slack (MET)

    # product
    slack        +28.6 ps
    depth        logic cells 17, buffers and inverters 5
      83.37  364.20 v u_table_gen[0].u_table.scale_level[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      99.02  574.98 v _48051_/SN (FAx1_ASAP7_75t_SL)
      28.33 1115.64 v _66158_/Y (AO221x1_ASAP7_75t_SL)
     -17.39 1144.21   library setup time
              28.55   slack (MET)

    # sym_ports
    slack        +9.7 ps
    depth        logic cells 0, buffers and inverters 4
       1.76  124.56 ^ u_lane_gen[0].u_lane.u_dim_gen[3].u_dim.metric3[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       0.00  124.56 v input external delay
       0.55  125.11 v sym_data[59] (in)
      11.61  175.01 v hold13334/Y (BUFx2_ASAP7_75t_R)
       0.70  152.41 ^ in_data[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       8.00  160.41   clock uncertainty
       4.97  165.38   library hold time
               9.67   slack (MET)

5 Self-test
===========

``make paths-selftest`` runs the script on three bad inputs in
``build/paths_selftest/``. It passes only if every run fails with the
message listed below, and it passed.

================================================== ==================================================================
Bad input                                          Failure
================================================== ==================================================================
layout copy with the window registers renamed      ``class window_loop: pattern ^u_energy\.(accumulator|window0)\[ matches no register``
SDC copy with a false path from every ``sym_*``    ``class sym_ports has no setup path``
no FF parasitics file                              ``ff parasitics build/paths_selftest/missing.spef is missing or empty``
================================================== ==================================================================

The renamed layout was timed with estimated parasitics, because the
extracted ones no longer match its instance names.

6 Not checked
=============

Paths that start or end at an SRAM rest on the typical-only view with a 10%
derate, so the sram_read figures and the adaptation paths through the
accumulator macro are estimates. Only the
functional mode was reported. Hold at SS was not broken down by class
(sign-off gives +36.7 ps). Clock gate enables and scan-input stitching are
timed in the rows over all paths but belong to no class.

The shared loading step of the checks passes a single word to its output
capture, so it reads the annotation summary without the list of unannotated
drivers and cannot fail on a loaded net without parasitics. For this layout
all 399 unannotated drivers were listed separately and none of them drives
a load (the SS and FF files are identical). The step was mended later
(design review DR-24), and the closing layout below was checked with it.

7 Closing layout
================

The report was run again on the closing layout (sign-off run S9 on commit
64726e6, final DEF with SHA-256 prefix b9ca135d), with the parasitics of
that run. Its overall figures equal sign-off's (+17.6 ps setup at SS,
+9.6 ps hold at FF). The classes are listed below.

::

    class         setup ps   depth   hold ps   depth  setup limited by (ps)
    product          +20.3    18+5     +24.5     0+1  adders 586, clock-to-Q 98, inverters 96
    metric           +24.8    20+3     +26.6     1+0  adders 593, clock-to-Q 92, complex 42
    minimum          +22.1    23+5     +34.2     2+0  complex 586, clock-to-Q 105, inverters 80
    difference       +22.4    20+3     +20.0     1+0  adders 620, clock-to-Q 89, complex 45
    output           +48.4    15+2     +34.3     2+0  simple 425, complex 188, clock-to-Q 102
    sram_read       +359.3     2+0    +179.9     0+0  SRAM access 240, complex 179, clock skew 77
    window_loop      +55.5    22+4     +33.6     2+0  adders 372, complex 171, clock-to-Q 103
    adaptation       +17.6    22+6     +17.2     0+1  adders 390, complex 195, clock-to-Q 83
    sym_ports       +193.7     1+5     +28.0     0+4  port budget 420, buffers 188, clock skew 48
    llr_ports       +248.4     0+4     +43.3     0+2  port budget 380, inverters 132, clock-to-Q 123
    control         +306.7     3+4      +9.6     0+2  simple 182, buffers 148, clock-to-Q 89

The worst setup path is now in the adaptation, from a divisor register of
scale stage 7 to a quotient bit of stage 8, through 22 logic cells, most of
them adders. The lane stages lie between +20.3 and +48.4 ps, and the four
stages that the balance check holds (product to difference) within 4.5 ps
of one another. The tightest hold is the control port's ``cfg_wdata``
input (+9.6 ps at FF), whose budget of 0 ps minimum delay is met by the
port buffer and the clock arrival alone. The symbol port's worst setup path
now ends at a clone of the input valid register.
