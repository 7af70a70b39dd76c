# DMAP: probabilistic-shaping 64QAM soft demapper

DMAP is one slice of the demapper of an 800G coherent DSP. Every cycle of
its 1.0625 GHz clock it takes two dual-polarization 64QAM symbols and
returns twelve 6-bit max-log LLRs for each, with a programmable log-prior
per amplitude and a noise variance conditioned on the energy of a
512-symbol window. The variance table adapts in the field from
decision-directed error. The block is hardened flat in ASAP7 with about
50,000 cells and five 128x64 two-port SRAMs. Release 1.1 added a count of
the clipped LLRs of each lane, read through the control port, as an ECO on
the release 1.0 layout, with spare cells for later metal-only fixes.
Release 1.2 adds a read-only VERSION register by rewiring eight of those
spares, with no cell added, moved or changed. Release 1.2c is the same
release 1.2 logic laid out again in a die 11% smaller (13,997 um2 against
15,727 um2), for a DSP that places 64 slices. Release 1.2f, the
speed grade `dmap_fast`, runs the same function at 1.1875 GHz in the
release 1.0 outline, from its own synthesis and layout. Release 1.2p, the
low-power grade `dmap_low_power`, runs it at 1.0625 GHz with the SRAM port
clocks of the table copies and the accumulator gated by their enables, and
draws 49.7 mW against 59.9 mW.

<img src="doc/dmap_layout.png" width="300" alt="DMAP release 1.2 layout: SRAM columns in the west, lanes in the east">

The picture is the release 1.2 layout. Its cell density is in
[doc/dmap_density.png](doc/dmap_density.png), and the layout and density
of release 1.2c in [doc/dmap_compact_layout.png](doc/dmap_compact_layout.png)
and [doc/dmap_compact_density.png](doc/dmap_compact_density.png), and those
of release 1.2f in [doc/dmap_fast_layout.png](doc/dmap_fast_layout.png) and
[doc/dmap_fast_density.png](doc/dmap_fast_density.png). A density
picture gives the share of each 2.16 um bin's free row area that logic cells
take, with fill, tap and decap cells not counted.

## Targets and results

The table gives each target of the specification against the newest
measurement, on the release 1.2 layout. Figures marked S11 come from the
whole sign-off run 11 on commit 42aeca9; C11 from the project's own checks
(`make v12-checks`) on the same layout; D3 from the 40 named draws of the
DRC deck on it (run record 16); F from the floorplan check of the release
1.0 flow, which CI runs. Run records are in `runs/`.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | +20.1 ps (func), +7.67 ns (shift) | S11 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.6 ps (FF), +21.6 ps (SS) | S11 | met |
| Port budgets: sym 420 ps, llr 380 ps, cfg 2 ns | sdc check | pass | S11 | met |
| Lane throughput | >= 1,062.5 MBd | 1,062.7 MBd | S11 | met |
| Latency, fixed | <= 148 cycles | 139, constant in every run | S11, bench | met |
| Static IR drop per rail, 1.2 mW per SRAM | <= 3% | 2.32% (16.3 mV) | S11 | met |
| Signals on M1 to M7, grid on M8 and M9 | routing and grid checks | pass | S11 | met |
| Frozen outline | die <= 15,727 um2 | 137.376 x 114.480 um (15,727 um2) | S11 | met |
| Release 1.2 metal only on the release 1.1 layout | frozen base layers, pins, pin order, outline; M8, M9, V7, V8 held | pass: 0 cells added, removed, moved or resized; 17 nets rerouted; M1 to M7 and V1 to V6 changed | S11, run record 15 | met |
| Size | about 50,000 cells | 49,643 placed (504 of them spares, 8 of those now used), 41,575 synthesized | S11 | met |
| Outline 1.2:1, 56% at the start | 56% | 54.98% for the floorplan's netlist, 56.19% after register cloning; placed start 56.48%, release 1.2 final 60.46% | F, C11 | met |
| SLVT share | <= 28% of cells | 18.28% | C11 | met |
| Register fanout after cloning from placed timing | <= 24 sinks | worst 24 | C11 | met |
| LLR-lane stage balance at SS | band <= 50 ps | 32.8 ps | C11 | met |
| Port registers against mean clock arrival | within 30 ps | within 30 ps at SS and FF; clk skew 27.6 ps (SS), 15.9 ps (FF) | C11 | met |
| Scan: 16 chains shift | flush of every chain | 16 chains, 8,242 flops, as recorded by release 1.1 | C11 | met |
| No control output unknown after a reset | four-state run | pass on RTL and final netlist | C11 | met |
| Hand-off timing models against flat timing | within 8 ps | func and shift, SS and FF: worst 6.4 ps | C11 | met |
| DRC and LVS | no marker beyond stock | 0 judged markers in 41 draws; 151 of 168 windows, all 12 that the change touched | S11, D3 | met on the windows checked |
| Equivalence, netlist against RTL | proved | S11 equiv and rtl pass; `make v12-equiv`: EQUIVALENT | S11, own | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100.0% and 99.4%; 30/30 and 20/20 | S11 | met |

## Status

Release 1.2 is signed off on its metal-only ECO layout: the whole sign-off
run S11 on commit 42aeca9 ended in `SIGNOFF PASS`, with the `[frozen]`
table of `signoff/dmap.toml` holding the base layers of every release 1.1
cell, fill included, the pins, their order, the outline and the layers M8,
M9, V7 and V8. Every own check passed on the same layout (C11).

Release 1.2c, the compact outline, is signed off as `dmap_compact`: the
whole sign-off run S13 on commit e42e5fd ended in `SIGNOFF PASS` with a die
of 13,997 um2 against the goal of at most 14,000 um2, and every own check
and the equivalence proof passed on the same layout (C12). Its targets are
in the section on release 1.2c below.

Release 1.2f, the speed grade `dmap_fast` at 842 ps, is signed off on its
record run: the whole sign-off run S16 with `--record` on commit 199f7ef
ended in `SIGNOFF PASS` (29 passed) on the baseline layout, every own
check passed on the same layout (C13), and its final netlist is proved
equivalent to its synthesis and the RTL. No unit of the speed grade was
changed. A clean `make signoff` (C6) rebuilt it to its digests and judged it
whole again with `SIGNOFF PASS`, and the release run R5 (`--release`, commit
ec4f90c) ended in `SIGNOFF PASS` with 30 passed. Its targets are in the section on release 1.2f
below.

Release 1.2p, the low-power grade `dmap_low_power`, is signed off on its
record run: the whole sign-off run S17 with `--record` on commit e4fa03d
ended in `SIGNOFF PASS` (29 passed) at 49.69 mW against the goal of
53.9 mW, every own check passed on the same layout (C14, with the timing
models written from sign-off's extraction), and its final netlist is
proved equivalent to its synthesis and its RTL. The release run R6
(`--release`, commit 91e7d9e) ended in `SIGNOFF PASS` with 30 passed, and a
clean `make signoff` (C7, commit 4e4ebf0) rebuilt releases 1.0 to 1.2p to
their digests and judged 1.2, 1.2c, 1.2f and 1.2p whole with `SIGNOFF
PASS`. Its targets are in the section on release 1.2p below.

Open items and estimates, each also a project row in `signoff/pending`:

- The SRAM timing and power rest on the kit's typical-only view, so those
  figures are estimates, and the GDS holds the SRAM as an empty cell that
  the integrator fills.
- One DRC window of release 1.2, (3,2) over the southern table copy, holds
  cells of the release 1.1 ECO and was not found among the 25 draws on
  release 1.1 or the 40 on release 1.2 (run record 16). Those draws were
  mapped to windows by their V0 and V1 shapes, which miss windows that an
  SRAM fills (run record 17), so it may have been drawn.
- Three DRC windows of release 1.2c that hold SRAM pins, (1,1), (3,0) and
  (5,9), were not drawn by the record run and 60 named draws, which reached
  the other 48 windows with port or SRAM pins and 140 of the 143 windows
  (run record 17). The draws favour windows with cells, and these three lie
  over SRAMs.
- Clip count bits 23 to 31 are out of reach of a bench run in CI time, so
  a mutant that holds one of them at zero would survive; the design's bench
  reaches bits 16 to 22.

Open items of release 1.2f, also project rows, and weaknesses found while
making it:

- Five DRC windows of release 1.2f that hold port or SRAM pins were not
  drawn by the record run and 23 named draws, which reached 160 of the 168
  windows and the other 49 pin windows: (0,0), (0,11), (1,0) and (3,0)
  with scan and `sym_data` pins on the west edge, and (2,8) over the
  look-ahead SRAM (run record 20). The draws stopped short of 60 to leave
  the machine to the whole runs (`fast_drc_pin_windows`).
- The reference model applies a BIN write to pairs with `t + 131 >= w`,
  one pair more than the register effect table of the specification and
  the RTL (`t + 130 >= w`). The locked cases never show it. The control
  edge bench corrects it in its own generator. Model and generator are
  locked together and are to be mended at once in a later release of the
  model (`model_bin_write_edge`).
- The scale unit and LLR dimension benches build their unit from the RTL,
  while sign-off mutates a flattened copy of `dmap`, so no sign-off mutant
  reaches them. The LLR port bench drives the two survivors of the seed-2
  draw at the ports and catches both. No input reaches bit 5 of either
  operand of the level 0 against level 7 compare. That mutant is proved
  equivalent only on the unit, with its stage registers as wires and the
  level scale taken equal to the scale, and the proof on the whole design
  is undecided (`fast_unit_mutants`, run record 20).
- The control edge bench holds freeze in one direction per run, and holds
  rate and freeze on lane 0 only. No unit changed, so the cases that a
  restructured unit would need were not added (`edge_bench_lanes`).
- The timing models of release 1.2f are within 7.1 ps of flat timing by
  port group, against the limit of 8 ps, at the setup of `cfg_out` at SS,
  set by the arc from `cfg_clk` to `cfg_rdata[27]`. Port by port they are
  up to 9.9 ps off, from the flow's extraction against sign-off's. The
  check holds the group figures only, and the integration notes ask a top
  to keep 10 ps of margin at SS (`timing_model_ports`).

## Release 1.2p

Release 1.2p is the low-power grade `dmap_low_power`: the release 1.2
function, cycle for cycle, at 941 ps, with each SRAM port clock of the two
table copies and the accumulator passed through a clock gate opened by
that port's enable. The kit's SRAM view charges both clock pins of a macro
at every edge whatever its enables, so in release 1.2 the five macros drew
35.3 of the 59.9 mW. The table copies read at about 31% of the edges and
write at 7%, and the accumulator reads and writes at about 81%. The
look-ahead and history read and write at every edge and keep the free
clock. The grade is laid out again in the release 1.0 outline with the
release 1.0 pins, M9 straps and cell name and the compact's 504 spare
cells, so that it drops in where release 1.2 sits, and it reads VERSION
`0x00000102` like releases 1.2, 1.2c and 1.2f (integration notes, Section
15). Its plan is in the specification, Section 17, its RTL change in
`eco/dmap_low_power.patch`, the rules of the new gates for the locked
gating benches in `eco/dmap_low_power_bench.patch`, its limits in
`signoff/dmap_low_power.limits.toml`, its configuration in
`signoff/dmap_low_power.toml`, and its settings and clock tree stage in
`flow/low_power/`. The shared clock tree stage would join every SRAM clock
pin back to the free clock, so the grade has its own, which keeps each
gated pin behind its gate. Its layout and density are in
[doc/dmap_low_power_layout.png](doc/dmap_low_power_layout.png) and
[doc/dmap_low_power_density.png](doc/dmap_low_power_density.png).

The saving rests on the kit's SRAM view. A compiled SRAM whose view
charges a disabled edge less would show a smaller saving.

The table gives each target against the measurement on the release 1.2p
layout. S17 is the whole sign-off run with `--record` on commit e4fa03d,
R6 the release run on commit 91e7d9e, C14 the own checks (`make
low-power-checks`, `make low-power-gate-checks`, `make low-power-equiv`)
on its parasitics, F the floorplan check that CI runs, B2 the runs of the
new benches, and D7 the named DRC draws (run record 20).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Power, TT workload | <= 53.9 mW | 49.69 mW, 23.4 pJ per symbol (release 1.2: 59.90 mW, 28.2 pJ) | S17 | met |
| Power by part | reported | internal 33.62, switching 9.35, clock network 4.32, macros 25.01 (with 1.2 mW each assumed), leakage 0.72 mW | S17 | measured |
| Power of each SRAM, Liberty view | reported | table copies 1.21 and 1.24 mW, accumulator 4.84 mW, look-ahead 5.87 mW, history 5.86 mW (release 1.2: 5.86 mW each) | S17 | measured |
| Setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | +16.1 ps (func), +7.70 ns (shift) | S17 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.5 ps (FF), +21.1 ps (SS) | S17 | met |
| Port budgets: sym 420 ps, llr 380 ps, cfg 2 ns | sdc check | pass | S17 | met |
| Lane throughput | >= 1,062.5 MBd | 1,062.7 MBd | S17 | met |
| Latency, fixed | <= 148 cycles | 139 | S17 | met |
| Die area, release 1.0 outline | <= 15,727 um2 | 137.376 x 114.480 um (15,727 um2) | S17 | met |
| Static IR drop per rail | <= 3% | 1.29% VDD, 1.96% VSS (13.7 mV) | S17 | met |
| Size | about 50,000 cells | 50,079 placed (504 spares), 41,514 synthesized | S17 | met |
| Start utilization | 57%, within 1 point after cloning, -1 to +2 placed | 57.14% after cloning, 57.43% placed, 60.70% at the end | F, C14 | met |
| SLVT share | <= 28% | 18.12% | C14 | met |
| Register fanout after cloning | <= 24 sinks | worst 21 | C14 | met |
| LLR-lane stage band at SS | <= 50 ps | 29.3 ps | C14 | met |
| Port registers against mean clock arrival | within 30 ps | pass at SS and FF | C14 | met |
| Scan: 16 chains shift | flush of every chain | 16 chains, 8,295 flops | C14 | met |
| No control output unknown after a reset | four-state run | pass on RTL and final netlist | C14 | met |
| Hand-off timing models against flat timing | within 8 ps | worst 1.1 ps (scan_out[15] setup, shift SS) with the models from sign-off's extraction; 9.3 ps from the flow's | C14 | met |
| Gated SRAM clock pins | each behind its own gate, free pins on the tree | 6 gated, 4 on the tree | C14 | met |
| SRAM clock bench, RTL and final netlist | every pulse as the port's enable, reset and scan_en give | 7 runs pass on both; 4 faults fail | B2, C14 | met |
| Equivalence, final netlist against synthesis and RTL | proved | S17 equiv and rtl pass; `make low-power-equiv` EQUIVALENT | S17, C14 | met |
| Views rebuild | equal to `views_low_power/` | 7 of 7 | R6 | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100.0% and 99.4%; 30 of 30 and 20 of 20 (design bench alone: 15 of 20 control) | S17 | met |
| DRC and LVS | no marker beyond stock | 0 judged markers in 10 draws; 135 of 168 windows, 36 of the 54 with port or SRAM pins | S17, D7 | met on the windows checked; 18 pin windows open |
| CI from a clean clone, empty HOME | under 1,000 s, twice | 837 s and 733 s | CI17, CI18 | met |
| Clean rebuild | `make signoff` passes, 1.0 to 1.2p at their digests | pass in 9,822 s; 1.2, 1.2c, 1.2f and 1.2p whole with SIGNOFF PASS | C7 (commit 4e4ebf0) | met |
| Whole sign-off | SIGNOFF PASS | PASS with `--record` (29 passed), in the clean rebuild (29) and in the release run R6 (30, with `--release`) | S17, C7, R6 | met |

The views of release 1.2p are in `views_low_power/`. `make
low-power-layout` builds the layout and views into `build/dmap_low_power`,
`make low-power-checks`, `make low-power-gate-checks` and `make
low-power-equiv` check it, `make check-release-1.2p` holds its GDS, SPEF
and netlist to `views_low_power/SHA256SUMS`, and `make low-power-drc-draws`
runs its named DRC draws. The timing models of this grade are written from
sign-off's extraction of the layout (`signoff run --only parasitics`), since
the flow's own extraction put them 9.3 ps off flat timing.

Open items of release 1.2p, and weaknesses found while making it:

- Eighteen DRC windows of release 1.2p that hold port or SRAM pins were
  not drawn by the record run and 9 named draws, which reached 135 of the
  168 windows and 36 of the 54 pin windows. The draws stopped short of 60
  to leave the machine to the release run and the clean rebuild. The
  windows are listed in run record 20 (`low_power_drc_pin_windows`).
- The views were rebuilt after S17, when their timing models moved to
  sign-off's extraction, so S17's `rebuilt` check compared the earlier
  models. The release run R6 compared the committed ones (7 of 7).
- At a release only the design's own bench counts for the mutant bars. It
  catches 15 of the 20 control mutants of the draw (bar 14). Four of the
  five that it misses are the gating mutants that releases 1.2 and 1.2f
  also leave to the gating bench, and the fifth holds the reset term of a
  new read gate at zero, which changes no port. The gating bench and the
  SRAM clock bench catch it.
- The `test_mode` run of the SRAM clock bench shifts 600 edges before each
  capture, more than the longest chain of this layout (548 flops). A
  layout with longer chains needs that count raised.
- The models of this grade are written from sign-off's extraction, so a
  rebuild of the views needs a run of sign-off's parasitics check.

## Release 1.2f

Release 1.2f is the speed grade `dmap_fast`: the release 1.2 RTL, run
cycle for cycle with `clk` at 842 ps (1.1875 GHz), so that 64 slices carry
152 GBd. It is synthesized for 842 ps and laid out by the unchanged stage
scripts in exactly the release 1.0 outline, with the release 1.0 pins, M9
straps and cell name and the compact's 504 spare cells, so that it drops in
where release 1.2 sits. It reads VERSION `0x00000102` like releases 1.2
and 1.2c, and a system tells the grades apart by the part that it places
(integration notes, Section 14). Its limits are in
`signoff/dmap_fast.limits.toml`, its configuration in
`signoff/dmap_fast.toml`, its settings in `flow/fast/setup.tcl` and
`constraints/dmap_fast_func.sdc`, and its plan in the specification,
Section 16. The plan's first step was the record run and the own checks on
the baseline. Every figure passed, so the baseline is the speed grade and
no unit was changed. Its layout and density are in
[doc/dmap_fast_layout.png](doc/dmap_fast_layout.png) and
[doc/dmap_fast_density.png](doc/dmap_fast_density.png).

The table gives each target against the measurement on the release 1.2f
layout. S16 is the whole sign-off run with `--record` on commit 199f7ef,
C13 the own checks (`make fast-checks`) on its parasitics, C6 the clean
`make signoff` on commit 85e4c56, R5 the release run on commit ec4f90c, F the
floorplan check that CI runs, and D5 the named DRC draws (run record 19).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 842 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | +21.7 ps (func), +7.72 ns (shift) | S16 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.7 ps (FF), +29.8 ps (SS) | S16 | met |
| Port budgets: sym 420 ps, llr 380 ps, cfg 2 ns | sdc check | pass | S16 | met |
| Lane throughput | >= 1,187.5 MBd | 1,187.6 MBd | S16 | met |
| Latency, fixed | <= 148 cycles | 139 | S16 | met |
| Die area, release 1.0 outline | <= 15,727 um2 | 137.376 x 114.480 um (15,727 um2) | S16 | met |
| Static IR drop per rail | <= 3% | 1.98% VDD, 2.49% VSS (17.4 mV) | S16 | met |
| Power and energy, TT workload | reported | 66.83 mW, 28.1 pJ per symbol (release 1.2: 59.9 mW, 28.2 pJ) | S16 | measured |
| Size | about 50,000 cells | 51,758 placed (504 spares), 43,017 synthesized | S16 | met |
| Start utilization | 58%, within 1 point after cloning, -1 to +2 placed | 58.24% after cloning, 58.53% placed, 61.87% at the end | F, C13 | met |
| SLVT share | <= 28% | 20.71% | C13 | met |
| Register fanout after cloning | <= 24 sinks | worst 21 | C13 | met |
| LLR-lane stage band at SS | <= 50 ps | 24.5 ps | C13 | met |
| Port registers against mean clock arrival | within 30 ps | 16.3 ps (SS), 5.5 ps (FF) | C13 | met |
| Scan: 16 chains shift | flush of every chain | 16 chains, 8,262 flops | C13 | met |
| No control output unknown after a reset | four-state run at 842 ps | pass on RTL and final netlist | C13 | met |
| Hand-off timing models against flat timing | within 8 ps | worst 7.1 ps (cfg_out setup, SS) | C13 | met |
| Equivalence, final netlist against synthesis and RTL | proved | S16 equiv and rtl pass; `make fast-equiv` EQUIVALENT | S16, own | met |
| Views rebuild | equal to `views_fast/` | 7 of 7 | S16 | met |
| CI from a clean clone, empty HOME | under 1,000 s, twice | 813 s and 761 s | CI15, CI16 (commit 1598942) | met |
| DRC and LVS | no marker beyond stock | 0 judged markers in 24 draws; 160 of 168 windows, 49 of the 54 with port or SRAM pins | S16, D5, D6 | met on the windows checked; 5 pin windows open |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100.0% and 99.4%; 30 of 30 and 20 of 20 | S16 | met |
| Whole sign-off | SIGNOFF PASS | PASS with `--record` (29 passed), in the clean rebuild (29) and in the release run R5 (30, with `--release`) | S16, C6, R5 | met |

The views of release 1.2f are in `views_fast/`. `make fast-layout` builds
the layout and views into `build/dmap_fast`, `make fast-checks` and `make
fast-equiv` check it, `make check-release-1.2f` holds its GDS, SPEF and
netlist to `views_fast/SHA256SUMS`, and `make fast-drc-draws` runs its
named DRC draws. The func views are written from the 842 ps constraints,
and `make fast-views` fails if they are not.

The release run R5 (`signoff run signoff/dmap_fast.toml --release`) on
commit ec4f90c ended in `SIGNOFF PASS` (30 passed, the record check
included) in 2,538 s. As on releases 1.2 and 1.2c, four clock-gating
control mutants survive the design's own bench at a release (16 of 20, bar
14). Two benches were added as extra benches: an LLR port bench that
catches the two survivors of the seed-2 mutant draw at the ports, and a
gating case bench for the three cases that the gating bench had left open
(run record 19, `tb/llr_port_bench.rst`, `tb/gating_cases.rst`).

`make signoff` now builds and judges release 1.2f after releases 1.0 to
1.2c, with its layout held to `views_fast/SHA256SUMS`, its whole run, its
own checks and its equivalence proof, and runs the checks that left CI.
Its steps run under `make -j3` in the order of their prerequisites, with
the whole runs one after another. C6 ran it in a new clone of commit
85e4c56 with an empty `build/` and an empty HOME. Every step passed in
8,373 s: releases 1.0 to 1.2c and release 1.2f rebuilt to their digests,
releases 1.2 (30 passed), 1.2c (29) and 1.2f (29, its record compared)
ended in `SIGNOFF PASS`, and the own checks and proofs of all three
passed.

## Release 1.2c

Release 1.2c is the release 1.2 RTL (`make v12-src`), synthesized as for
release 1.2 and laid out again in the compact outline of 129.600 x 108.000
um, whose size, pin pitch, macro columns, grid and spares the plan derives
(DMAP specification, Section 15). It reads VERSION `0x00000102`, has the
same pins in the same order on the same edges, and its cell is also named
`dmap`. The two outlines are told apart by the abstract's size and the pin
positions (integration notes, Section 13). The flow is a second block on
the unchanged stage scripts: `flow/compact/setup.tcl` holds its settings,
`flow/compact/spares.tcl` adds 36 spare groups (504 cells) after register
cloning, and `flow/compact.mk` gives its make rules. Its own targets come
from `signoff/dmap_compact.limits.toml` and the plan.

The table gives each target against the measurement on the release 1.2c
layout (17b, commit e42e5fd). S13 is the whole sign-off run on that commit,
C12 the own checks (`make compact-checks`) on the S13 parasitics, D4 the
named DRC draws, F the floorplan check that CI runs.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Die area | <= 14,000 um2 | 129.600 x 108.000 um (13,997 um2), core 122.580 x 103.680 um | S13 | met |
| Setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | +29.0 ps | S13 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.9 ps | S13 | met |
| Port budgets: sym 420 ps, llr 380 ps, cfg 2 ns | sdc check | pass | S13 | met |
| Lane throughput | >= 1,062.5 MBd | 1,062.7 MBd | S13 | met |
| Latency, fixed | <= 148 cycles | 139 | S13 | met |
| Static IR drop per rail, 1.2 mW per SRAM | <= 3% | 2.46% (17.2 mV), estimate 2.5% at a 20 um pitch | S13 | met |
| Signals on M1 to M7, grid on M8 and M9 | routing and grid checks | pass | S13 | met |
| Outline 1.2:1, start near 64% after cloning | 64% within 1 point | 62.65% for the floorplan's netlist, 64.59% after register cloning; placed start 64.92%, final 68.60% | F, C12 | met |
| Size | about 50,000 cells | 49,956 placed (504 spares), 41,575 synthesized | S13 | met |
| SLVT share | <= 28% | 21.49% | C12 | met |
| Register fanout after cloning from placed timing | <= 24 sinks | worst 18 | C12 | met |
| LLR-lane stage balance at SS | band <= 50 ps | 28.1 ps | C12 | met |
| Port registers against mean clock arrival | within 30 ps | pass at SS and FF | C12 | met |
| Scan: 16 chains shift | flush of every chain | 16 chains, 8,328 flops | C12 | met |
| No control output unknown after a reset | four-state run | pass on RTL and final netlist | C12 | met |
| Hand-off timing models against flat timing | within 8 ps | worst 4.2 ps (shift SS) | C12 | met |
| Equivalence, final netlist against synthesis and RTL | proved | S13 equiv and rtl pass; `make compact-equiv` EQUIVALENT | S13, own | met |
| DRC and LVS | no marker beyond stock | 0 judged markers in 61 draws; 140 of 143 windows, 48 of the 51 with port or SRAM pins | S13, D4 | met on the windows checked; three SRAM pin windows open |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100.0% and 99.4%; 100% of both draws | S13 | met |

The first compact layout (17a) passed sign-off as well (S12), but its
final netlist had a product register with 25 sinks, because repair on the
denser core copied gates in its fan-out after cloning. The compact now
splits registers from 16 sinks on (run record 17).

The release run R4 (`signoff run signoff/dmap_compact.toml --release`) on
commit 2970850 ended in `SIGNOFF PASS` (30 passed, the record check
included). As on release 1.2, four control mutants survive the design's own
bench at a release (16 of 20, bar 14). `make signoff` in a new clone with
an empty `build/` and an empty HOME (C4, commit 08e4d7c) rebuilt releases
1.0, 1.1 and 1.2 to their digests, judged release 1.2, then built release
1.2c to its digests (GDS a7f0c5dc), judged it, and passed every own check
of both, in 4,850 s. C5 (commit dbed4e1), after the sign-off settings were
split for the speed grade, did the same in 5,081 s. CI builds the compact through
placement beside release 1.0 and passed from a clean clone with an empty
HOME in 905 s (CI7, commit 08e4d7c) and in 816 s (CI8, commit 9e5bcc3),
with every step timed in `build/ci_steps.txt`.

`make compact-layout` builds release 1.2c into `build/dmap_compact` from
the release 1.2 synthesis, `make compact-checks` and `make compact-equiv`
check it, `make check-release-1.2c` holds its GDS, SPEF and netlist to
`views_compact/SHA256SUMS`, and `make -j3 compact-drc-draws` runs its named
DRC draws. Its views are in `views_compact/`.

## Release 1.2

Release 1.2 adds VERSION at control address 0x0B, a read-only constant
that reads `0x00000102` (major 1 in bits 15 to 8, minor 2 in bits 7 to 0)
after any reset and ignores writes (DMAP interface, Section 4.5). Nothing
else changes: no port, the LLRs bit-exact, the latency 139 cycles, and
every other register, address and reset value as in release 1.1.

The change was made on the routed release 1.1 database by rewiring spare
gates in metal only. Its RTL and test change is `eco/dmap_1_2.patch`, which
`make v12-src` applies on top of the release 1.1 patch in `build/eco12/src`.
The stage `flow/version_patch.tcl` takes eight gates of spare group g09,
next to the read word and address registers, decodes address 0x0B from the
address register and the existing decode of its upper four bits, ORs the
select into the D inputs of read word bits 1 and 8, and routes the 17 nets
whose pins changed (run record 15). Every cell, fill included, keeps its
master and place; 24 connections changed, all at spare pins and at the two
D pins, and `build/dmap_1_2/version_connections.txt` lists them. The
wiring changed on M1 to M7 and V1 to V6, so the change takes 13 masks; two
address nets already ran on M6 and M7 and had to be routed again. The spare
map and the changes since release 1.1 are in `doc/integration.rst`.

Verification of the change: the model and the cases read VERSION after
power-up, under traffic, after writes and first after each kind of reset;
the bench reads it in the handshake, xreset and clip trials, and a mutant
draw of the control block with the VERSION decode runs in CI
(`signoff/dmap_version.toml`). The review of release 1.1 asked for tests
of its mutant survivors; the bench
now checks the exact time-out edge of a readback and its `cfg_ack`, counts
clipped LLRs past 2^22, and the gating bench has a run with `scan_en` high
and covers readback time-outs and accesses abandoned or repeated by a
reset. The VERSION draw surfaced two survivors in the release 1.0 reset
synchronizer wiring, and the xreset run now checks the exact edge of the
first request after a control reset and the reset bypass of test mode.
Each new check was seen to fail on a hand-made copy of the RTL with the
mutant (testbench notes, Sections 2 and 6).

The whole sign-off run S11 (`signoff run signoff/dmap.toml --record`) on
commit 42aeca9 ended in `SIGNOFF PASS` (30 passed) and wrote the figures of
`runs/signoff.csv`; its frozen figures are 0 cells added, removed, moved
and resized and 17 nets rerouted. A first record run on commit fb60867
(S11a) failed the design check, because the bench then had 13 runs and
sign-off takes at most 12, and was stopped; the test-mode trials moved into
the xreset run. The 40 named DRC draws (D3) passed with no judged marker.

The release run R3 (`signoff run signoff/dmap.toml --release`) on commit
1b7157f ended in `SIGNOFF PASS` (31 passed, the record check included)
with the same figures. At a release the gating bench does not count, so
four clock-gating mutants survive the design's own bench there (16 of 20,
bar 14), as in release 1.1. `make signoff` in a new clone with an empty
`build/` and an empty HOME (C3, commit 0a43f4c) rebuilt releases 1.0 and
1.1 to their recorded GDS and release 1.2 byte for byte (GDS 4011e56a, DEF
9a74872e, SPEF 228e08b1), ended in `SIGNOFF PASS` and passed all own
checks. Run record 16 gives these runs.

At release 1.2, `make ci` built and proved the release 1.0 layout through
placement and ran the function checks of release 1.2 (bench, coverage, the
whole mutant draw, and mutant draws from the clip logic with the control
port and from the control block with the VERSION decode) in three groups
side by side. It passed from a clean clone with an empty HOME in 653 s (CI5
on commit 0a43f4c, run record 16) and in 697 s on commit 7b9b8c2 (CI6),
against 20 to 21 minutes for release 1.1, with the threads pinned on its
own command line only. The ECO layouts need the
routed release 1.0 database, so `make signoff` builds and proves them:
`make v12-equiv` takes the release 1.2 final netlist against the release
1.2 synthesis, with the release 1.0 clone hints and the unused spares
driving nothing, and that synthesis against the release 1.2 RTL.

Not run: a rebuild at another thread count, LVS beyond sign-off's metal
trace (the kit has no LVS deck), and DRC on the one window above.

## Release 1.1

Release 1.1 adds CLIP0 (0x10) and CLIP1 (0x11), free-running 32-bit counts
of the LLRs that leave each lane at +31 or -31 with `llr_valid` high
(DMAP interface, Section 4.3). Nothing else in the function changes: the
LLRs are bit-exact with release 1.0, the latency stays 139 cycles, and every
other register keeps its address and reset value. The counts sit behind one
clock gate, are cleared by the main reset only, and are on scan chains 0 to
14, which now hold 544 or 545 flops.

The change was made as an ECO on the routed database of release 1.0, not by
a new layout. The RTL and test change is the patch `eco/dmap_1_1.patch`,
which `make eco-src` applies to a copy in `build/eco/src`; the release 1.0
sources in `rtl/`, `tb/`, `model/` and `tests/` are unchanged. The logic
that the ECO adds (`eco/dmap_eco_logic.v`) is synthesized alone and put
into the database by `flow/clip_patch.tcl`, which places it in free sites
near its loads, hangs its flops on leaves of the existing clock tree,
stitches them into the chains, adds 504 spare cells in 36 groups, repairs
hold and slew, and routes incrementally (run record 12). The frozen figures
of S10 are 1,041 cells added, 0 removed, 0 moved, 0 resized and 908 nets
rerouted. The spare-cell map and the changes since release 1.0 are in
`doc/integration.rst`.

Release 1.1 was signed off by the whole run S10 on commit f8d3d49 and the
release run R2 on commit 525e51e (`SIGNOFF PASS`, 31 passed), with the own
checks C10 and CI on that commit; `make signoff` in a new clone (commit
557f2ca) rebuilt it byte for byte (C2). These are in run records 12 to 14,
with the figures of that layout. It is still built by `make` into
`build/dmap_1_1` from the routed release 1.0 database and its patch, and
`make check-release-1.1` compares its GDS with the SHA-256 recorded in
`eco/dmap_1_1.sha256`; `make signoff` runs that comparison after the one of
release 1.0. `make eco-checks`, `make eco-equiv` and `make eco-bench` still
check it. Its views can be rebuilt with `make eco-views` into
`build/dmap_1_1/views`.

## Release 1.0

Release 1.0 is the layout of commit 64726e6, signed off by run S9, with the
release run R1 on commit 4bb6c8b (`SIGNOFF PASS`, 30 passed, run record
10). It is still built by `make` from the committed RTL into `build/dmap`,
and `make check-release-1.0` compares its GDS with the SHA-256 recorded in
`eco/dmap_1_0.sha256`; `make signoff` runs that comparison first. The
release 1.0 views can be rebuilt with `make views` into `build/dmap/views`.

## Building and testing

| Command | What it does |
|---|---|
| `make` | release 1.0 from synthesis to GDS (`build/dmap/final.*`), the release 1.1 ECO on it (`build/dmap_1_1/final.*`), the release 1.2 metal-only ECO on that (`build/dmap_1_2/final.*`), release 1.2c in the compact outline (`build/dmap_compact/final.*`), each with its views, the speed grade's 842 ps baseline (`build/dmap_fast/final.*`) and the low-power grade (`build/dmap_low_power/final.*`) |
| `make signoff` | rebuilds releases 1.0, 1.1 and 1.2 and holds them to their recorded digests, runs the whole sign-off and the own checks of release 1.2, then builds releases 1.2c, 1.2f and 1.2p, holds each to its digests, runs its whole sign-off, its own checks and its equivalence proof, and runs the checks that CI leaves out; the steps run under make -j3 with one whole run at a time, and each step's time and result go to `build/signoff_steps.txt` |
| `make -j4 ci CI_FUNCTION_JOBS=8 CI_MUTANT_JOBS=7` | the continuous-integration test, as `.ci/run` calls it, in four groups side by side on the low-power grade: sign-off's lock, design, bench and coverage checks with the six extra benches; sign-off's mutant draw in a run of its own; the long runs of the main, unit, LLR port, gating case, control edge, request fall and SRAM clock benches with their faults; and the model tests, then the low-power grade through placement with the early sign-off, its floorplan check and its self-test, and the equivalence of its placed netlist, with its register clones, against its RTL |
| `make fast-src`, `make fast-bench`, `make fast-bench-periods`, `make fast-bench-faults` | the speed grade's sources with its bench patch, sign-off's bench group at 842 ps, every run of both benches at 941 and 842 ps (and `lookup` at 0.8 and 1.0 ns) in four states, and the time-out mutants |
| `make edge-bench`, `make edge-bench-sweep`, `make edge-bench-faults` | the control edge bench at both periods, its long sweep and its faults |
| `make unit-benches`, `make unit-bench-faults` | the scale unit and LLR dimension benches, every input, and their faults |
| `make fast-function` | sign-off's function groups of the speed grade at 842 ps |
| `make fast-baseline` | the 842 ps baseline layout (`build/dmap_fast`), its sign-off timing and layout groups, and the path tables by class on it and on release 1.2 at 842 ps |
| `make fast-place`, `make fast-early`, `make fast-check-floorplan`, `make fast-equiv-place` | the speed grade's flow through placement and the checks that CI runs on it |
| `make fast-layout`, `make fast-views-commit`, `make fast-pictures`, `make fast-density` | release 1.2f with its views, their copy into `views_fast/`, and its pictures in `doc/` |
| `make fast-checks`, `make fast-equiv`, `make check-release-1.2f` | the own checks, the equivalence proof and the digest check of release 1.2f |
| `make fast-drc-draws` | the named DRC draws on release 1.2f and the report of the windows with port and SRAM pins |
| `make llr-port-bench llr-port-bench-faults`, `make gating-cases-bench gating-cases-faults` | the LLR port bench and the gating case bench at 842 and 941 ps, and their fault copies |
| `make release-checks` | the checks that CI leaves to make signoff: the mutant draws of the release 1.1 and 1.2 ECOs, sign-off's function groups of the speed grade, release 1.0, the compact and the speed grade through placement with their early sign-off, floorplan checks and placed-netlist equivalence, and the proof of the LLR compare mutants |
| `make low-power-src`, `make low-power-synth`, `make low-power-layout`, `make low-power-views-commit`, `make low-power-pictures low-power-density` | the low-power grade's sources (the release 1.2 sources with its RTL and bench patches), its synthesis, release 1.2p with its views, their copy into `views_low_power/`, and its pictures in `doc/` |
| `make low-power-checks`, `make low-power-equiv`, `make low-power-gate-checks`, `make check-release-1.2p` | the own checks, the equivalence proof, the gated SRAM clock checks on the final netlist and the digest check of release 1.2p |
| `make low-power-place`, `make low-power-early`, `make low-power-check-floorplan low-power-floorplan-selftest`, `make low-power-equiv-place` | the low-power flow through placement and the checks that CI runs on it |
| `make low-power-drc-draws`, `make low-power-arrival` | the named DRC draws on release 1.2p with the report of its windows, and the clock arrival at the SRAM gates and pins |
| `make sram-clock-bench sram-clock-bench-faults sram-clock-bench-netlist`, `make request-fall-bench request-fall-bench-faults` | the SRAM clock bench on the RTL, its faults and its runs on the final netlist, and the request fall bench on the release 1.2 and low-power RTL with its faults |
| `make llr-dim-compare-proof llr-dim-compare-proof-selftest` | the unit proof of the LLR compare mutants and its two bad inputs |
| `make compact-layout`, `make compact-views-commit`, `make compact-pictures` | release 1.2c, its views and their copy into `views_compact/`, and its pictures in `doc/` |
| `make compact-checks`, `make compact-equiv`, `make check-release-1.2c` | the own checks, the equivalence proof and the digest check of release 1.2c |
| `make compact-place`, `make compact-early`, `make compact-check-floorplan`, `make compact-equiv-place` | the compact flow through placement and the checks that CI runs on it |
| `make -j3 compact-drc-draws` | the named DRC draws on release 1.2c and the report of the windows with port and SRAM pins |
| `make check-release-1.2` | holds the rebuilt release 1.2 GDS, SPEF and netlist to `views/SHA256SUMS` |
| `make v12-src`, `make v12-synth`, `make v12-model-test` | the patched release 1.2 sources, their synthesis and the model tests |
| `make v12-layout`, `make v12-views`, `make v12-views-commit` | the release 1.2 layout and its hand-off views, and their copy into `views/` |
| `make v12-checks`, `make v12-equiv`, `make v12-bench` | the own checks, the equivalence proof and the four-state benches of the release 1.2 layout and sources |
| `make v12-pictures`, `make -j3 v12-drc-draws` | the README pictures; the 40 named DRC draws and their windows |
| `make check-release-1.1` | compares the rebuilt release 1.1 GDS with its recorded SHA-256 |
| `make eco-src`, `make eco-synth` | the patched release 1.1 sources and their synthesis |
| `make eco-layout`, `make eco-views` | the release 1.1 layout and its hand-off views |
| `make eco-checks`, `make eco-equiv` | the own checks and the equivalence proof of the release 1.1 layout |
| `make eco-bench` | the release 1.1 benches and the clip-count unit bench in four-state simulation |
| `make eco-drc-windows` | the DRC windows of draws on the release 1.1 layout |
| `make check-release-1.0` | compares the rebuilt release 1.0 GDS with its recorded SHA-256 |
| `make bench` | the release 1.0 testbench runs in four-state simulation |
| `make model` | regenerates the test cases from the reference model |
| `make equiv` | equivalence of the synthesized netlist against the RTL |
| `make views` | hand-off views of the release 1.0 layout |
| `make checks` | the project's own sign-off checks on the release 1.0 layout |
| `make paths` | worst setup and hold path of each path class |
| `make checks-selftest` | shows every own check failing on a spoiled input |

The `make -j4 ci` line above is the test command that `.ci/run` calls. `build/` may be a link
to a cache folder; every stage is rebuilt when the content of its inputs
changes.

The project needs the sign-off command `signoff`, which judges every
result; only its `SIGNOFF PASS` counts as signed off. It also needs the
team's synthesis, layout, simulation and equivalence tools, OpenROAD,
KLayout, Verilator, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). The tools, their versions and the
steps each one runs are listed in `tools/README.rst`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes, layout pictures |
| `views/` | hand-off views of the release 1.2 layout |
| `views_compact/` | hand-off views of the release 1.2c layout (compact outline) |
| `views_fast/` | hand-off views of the release 1.2f layout (speed grade) |
| `views_low_power/` | hand-off views of the release 1.2p layout (low-power grade) |
| `rtl/` | Verilog of release 1.0, one module per file |
| `eco/` | the release 1.1 and 1.2 patches, the speed grade's bench patch, the low-power grade's RTL and bench patches, their design descriptions, the release 1.1 ECO logic and the GDS digests of releases 1.0 and 1.1 |
| `models/` | simulation models of the SRAM and of the library cells used in the RTL |
| `model/`, `tests/` | bit-exact reference model, the test cases it generates, the case generators of the new benches, the hand-made faults (`tests/faults/`) and the unit proof of the LLR compare mutants (`tests/proofs/`) |
| `tb/` | self-checking testbench, the benches of the own checks, and the control edge, scale unit, LLR dimension, LLR port, gating case, request fall and SRAM clock benches with their notes |
| `constraints/` | one SDC per mode (`func`, `shift`), and the speed grade's functional SDC at 842 ps |
| `flow/` | layout scripts by stage and their make rules, the ECO stages of releases 1.1 and 1.2, the settings and spare stage of the compact outline (`flow/compact/`), the settings and make rules of the speed grade (`flow/fast/`, `flow/fast.mk`, `flow/fast_src.mk`), and the settings, clock tree stage and make rules of the low-power grade (`flow/low_power/`, `flow/low_power.mk`, `flow/low_power_src.mk`) |
| `scripts/` | floorplan check, the own sign-off checks (with the gated SRAM clock check), the DRC window map, the spare map, the SRAM clock arrival report and the wiring comparison |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, sign-off figures and run records |
