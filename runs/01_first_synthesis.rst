===========================
Run 01: first synthesis
===========================

The full RTL (two lanes, every unit, five SRAMs) was synthesized at the SS
corner with the 941 ps clock and the functional constraints. The first pass
let synthesis pick RVT, LVT and SLVT freely. It mapped 60% of the cells to
RVT and gave 42,620 cells and 7,419 um2.

RVT cells were then barred from mapping (the clock gate and the port driver
stay readable). The result is smaller and faster, because the slower RVT
cells needed more upsizing on the lane adders.

==================== ========== ========== ========== ===========
Netlist              Cells      Area um2   SLVT       Setup (ideal)
==================== ========== ========== ========== ===========
RVT, LVT, SLVT free  42,620     7,419      13.4%      not timed
LVT and SLVT         40,803     7,203      18.3%      +32.3 ps
==================== ========== ========== ========== ===========

The setup figure is from OpenSTA with the functional SDC and ideal clocks.
The worst classes were the lane minimum trees (+32 ps), the scale-unit
remainder loop (+53 ps) and the lane product stage (+68 ps).

Size decision
=============

The lanes came out at about 14,200 cells each (planned 18,000) and the
adaptation at 6,800 (planned 4,000). Three lanes would give about 56,300
synthesized cells, two give 40,800, and placement adds 6% before the clock
tree. Two lanes come nearest the planned 50,000 placed cells, so ``LANES``
stays 2. The specification (Floorplan, Size) records the table per unit.

Register copies
===============

The lane's sign bit of each symbol dimension reached 33 pins, over the limit
of 24. Synthesis now copies every register read by more than 24 pins
(counted through buffers and inverters). This added 131 registers and took
the netlist to 41,038 cells and 7,250 um2. The copies power up unlike their
sources, so the equivalence job compares both designs after both resets are
held for 20 cycles; without that, the proof ended undecided after 1,634 s.

Paths by class
==============

The worst setup slack of each path class that the plan budgets, from
OpenSTA on the first LVT and SLVT netlist with the functional SDC and ideal
clocks, is listed below.

=================================== ==========
Path class                          Slack (ps)
=================================== ==========
sym_* to the input register         +455.7
output register to llr_*            +445.9
SRAM read to the scale register     +568.6
window loop                         +109.2
lane product stage (t+135)          +74
lane metric stage (t+136)           +68
lane minimum stage (t+137)          +32.3
lane difference stage (t+138)       +114
lane rounding stage (t+139)         +208
cfg_* inputs and outputs            +1,821 and +1,882
cfg to clk held data                +562.6
=================================== ==========

Each scale bit of the held word reached 14 to 23 pins in the lane, and each
prior bit, cloned once per lane, about 8. The sign bit of each symbol
dimension reached 33 pins, which led to the register copies below.
