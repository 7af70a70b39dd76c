=================================
Run 02: first layout to routing
=================================

The first layout used the netlist with RVT allowed (42,620 cells). The
floorplan came out at 134.784 x 112.320 um (die, 1.2:1) with a core of
132.300 x 108.000 um at 56.0% utilization, counting every flop at the scan
flop's area. Placement reached -0.5 ps of setup at SS with ideal clocks.

Clock tree
==========

The first clock tree script built a trunk of three BUFx16f from the
south-centre pin to the core centre and then ran the tree builder on the
trunk's end net and the 39 gated nets. The builder treated the trunk's end
as one net of 1,083 sinks and drove it with a single buffer:

============================ ==========
Figure                       5_cts
============================ ==========
clk skew                     552 ps
clock slew at the sinks      2.5 ns
setup at SS                  -447 ps
hold at FF                   -577 ps
hold buffers                 3,169
============================ ==========

The trunk was dropped. Both trees are now built from the clock ports, so the
builder's top levels run from the south-centre pin to the sink centroid near
the core centre, with clock wires rated on M5 and a skew bound of 30 ps.
The SRAM clock pins are taken off the tree while it is built and then each
gets its own BUFx12f, fed from the input of the nearest leaf buffer, so it
sits at leaf depth. On one leaf, the two 25 fF pins had made that leaf
80 ps late.

============================ ========== ==========
Figure                       5_cts      final
============================ ========== ==========
setup at SS                  +17.7 ps   +9.3 ps
hold at FF                   +10.1 ps   +8.9 ps
hold buffers                 2,250      2,946
router violations            \-         0
============================ ========== ==========

Two further faults were found on the way. The global-route capacity of M2
was reduced by 25% on top of the 27% that the rails take, which left too
little M2; it is now reduced by 10%. The final report had no wire
parasitics because an extraction reaches the timer only once its SPEF is
read back, which the final stage now does for each corner.

The M8 straps of the plan could not be built (see the record of run 04).
