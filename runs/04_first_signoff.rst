======================================
Run 04: first whole sign-off runs
======================================

The first whole sign-off ran on the layout of run 03 (commit 1718731). It
passed 26 checks and failed two.

::

    FAIL  drc          3 of 4 items passed
          fail rule/M7.W.2: 694 of 'Max. horizontal width of M7 : 640nm'
          at (117.06, 9.72) in dmap, (117.06, 10.26) in dmap ...
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 9 ports meet logic with no buffer or pad
          between: cfg_req, cfg_rst_n, rst_n, scan_out[10], scan_out[13] ...

The M7 markers stood every 0.54 um along each M9 strap, at each rail of one
net. The stack of vias from the 18 nm rail to the 1.6 um strap takes the
strap's width on every layer between, so each stack left a 1.6 um landing
on M7. Stacks now keep four cut columns (0.37 um). The layout had no port
buffers at all; every port but the clocks now gets one.

The project's own checks on the same layout found three more faults:
``cfg_rdata`` was unknown after every reset, ``scan_out`` showed unreset
flops in operation, and 30 registers drove more than 24 pins (worst 130).
The read data is now cleared by a control reset, each scan output passes an
AND with ``scan_en``, and the registers that synthesis cannot copy (behind
clock gates or the control crossing) are cloned in the RTL. The lane stage
band was 145 ps, with the rounding stage alone far ahead; the ECO stage now
moves that stage's logic to RVT until it ends within 30 ps of the others.

The second run (commit 268c0bd and the flow of d434097) passed every check
but the crossings:

::

    FAIL  crossings    7 of 8 items passed
          fail reset/rst_n: rst_n reaches u_adapt.g_stage[1].u_gate.u_icg.ENA,
          which is no flip-flop ... and 951 more

Synthesis of the changed RTL had merged the test-mode select of the main
reset synchronizer into an OA222 with a consensus term,
``(!t | r)(t | !s)(r | !s)``, in which ``rst_n`` still reaches the output
with ``test_mode`` held low. The first layout's netlist had a plain select
and passed. The select is now an inverter and an AO22 cell, kept as written
in synthesis and layout.

================== ========== ========== ==========
Figure             Run 1      Run 2      Run 3
================== ========== ========== ==========
setup at SS        +20.0 ps   +23.1 ps   see below
hold at FF         +8.5 ps    +12.3 ps
placed cells       48,705     50,030
cell area          7,096 um2  7,323 um2
utilization        61.1%      61.2%
IR drop            2.25%      2.48%
power              60.5 mW    61.4 mW
DRC markers        694        0
================== ========== ========== ==========

A third run on the layout with the library-cell select passed the crossings
and failed the slew limit on eight pins of the scan enable tree:

::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 8 pins over; worst rebuffer10/A 0.3227 ns
          (at most 0.32)

An INVx1 that timing repair had put in the scan enable tree drove eight
INVx4 inputs. The ECO stage now repairs slew and load with a 10% margin
before its timing repair.
