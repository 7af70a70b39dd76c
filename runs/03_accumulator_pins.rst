====================================
Run 03: accumulator pin access
====================================

On the netlist with register copies, the first layout at eight threads left
471 router violations after the final detailed-routing round, and the ECO
stage then failed extraction on two shorts. Every marker was on M4 at the
east edge of ``u_adapt.u_accum.u_macro``:

::

    violation type: Metal Spacing
        srcs: net:_08132_ inst:u_adapt.u_accum.u_macro
        bbox = (60.6400, 76.6080) - (60.7090, 76.6320) on Layer M4

    262 Metal Spacing, 105 Lef58SpacingEndOfLine, 53 Corner Spacing,
    51 Lef58EolKeepOut, all at x = 60.64 to 60.71 um

The SRAM's 203 pins sit at the minimum M4 pitch in a 24 nm strip along its
east edge. In the accumulator's column an M5 track ran through that strip
(8 nm inside the edge), so the router dropped a via onto every pin in a
column and broke end-of-line spacing to the neighbouring pins. In the
look-ahead and table columns the nearest M5 track lies outside the strip
(26 and 44 nm past the edge), and those macros routed clean. An earlier
scratch run with the same floorplan had also left 471 markers, so the fault
did not depend on the thread count.

The floorplan script now moves a column east by placement sites until no M5
track crosses the pin strip (the accumulator moved 0.162 um), and a
placement blockage keeps cells 4 um off each SRAM's pin edge. Routing now
stops on any router violation.

============================ ============ ============
Figure                       before       after
============================ ============ ============
router violations (route)    471          0
router violations (ECO)      473          0
setup at SS (final)          not reached  +8.54 ps
hold at FF (final)           not reached  +8.63 ps
============================ ============ ============
