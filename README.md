# DMAP: probabilistic-shaping 64QAM soft demapper

DMAP is one slice of the demapper of an 800G coherent DSP. Every cycle of
its 1.0625 GHz clock it takes two dual-polarization 64QAM symbols and
returns twelve 6-bit max-log LLRs for each, with a programmable log-prior
per amplitude and a noise variance conditioned on the energy of a
512-symbol window. The variance table adapts in the field from
decision-directed error. The block is hardened flat in ASAP7 with about
50,000 cells and five 128x64 two-port SRAMs. Release 1.1 added a count of
the clipped LLRs of each lane, and release 1.2 a read-only VERSION
register. Release 1.2.1 mends the control port under a main reset, so that
a preload that the reset cuts leaves its bin at the default scale, a reset
on a port edge can no longer hang the port, and `cfg_rdata` is known from
the resets on. It is offered in four grades, each laid out again from the
release 1.2.1 RTL:

| Grade | Design | Clock | Outline | Section |
|---|---|---|---|---|
| 1.2.1 | `dmap` | 941 ps | release 1.0, 137.376 x 114.480 um | Targets and results |
| 1.2.1c | `dmap_compact` | 941 ps | compact, 129.600 x 108.000 um | Release 1.2.1c |
| 1.2.1f | `dmap_fast` | 842 ps | release 1.0 | Release 1.2.1f |
| 1.2.1p | `dmap_low_power` | 941 ps, SRAM port clocks gated | release 1.0 | Release 1.2.1p |

Every grade reads VERSION `0x00000102`, whose fields hold the major and
minor release, so a system tells the grades and the patch level apart by
the part that it places (integration notes, Section 16).

<img src="doc/dmap_layout.png" width="300" alt="DMAP release 1.2.1 layout: SRAM columns in the west, lanes in the east">

The picture is the release 1.2.1 layout. Its cell density is in
[doc/dmap_density.png](doc/dmap_density.png), and the layout and density
of release 1.2.1c in [doc/dmap_compact_layout.png](doc/dmap_compact_layout.png)
and [doc/dmap_compact_density.png](doc/dmap_compact_density.png), of
release 1.2.1f in [doc/dmap_fast_layout.png](doc/dmap_fast_layout.png) and
[doc/dmap_fast_density.png](doc/dmap_fast_density.png), and of release
1.2.1p in [doc/dmap_low_power_layout.png](doc/dmap_low_power_layout.png) and
[doc/dmap_low_power_density.png](doc/dmap_low_power_density.png). A density
picture gives the share of each 2.16 um bin's free row area that logic cells
take, with fill, tap and decap cells not counted.

## Targets and results

The table gives each target of the specification against the newest
measurement, on the release 1.2.1 layout (`build/dmap_main`). S18b is the
whole sign-off run with `--record` on commit 4164fff, C15 the project's own
checks (`make main-checks`, `make main-equiv`) on its parasitics, F the
floorplan check (`make main-check-floorplan`), B3 the port reset bench,
RC1 the reset cone check and D8 four named DRC draws (run record 21), and
D9 eight more (run record 22). Run records are in `runs/`.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | +36.6 ps (func), +7.69 ns (shift) | S18b | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.4 ps (FF), +21.7 ps (SS) in func; +9.4 ps (FF) in shift | S18b | met |
| Port budgets: sym 420 ps, llr 380 ps, cfg 2 ns | sdc check | pass | S18b | met |
| Lane throughput | >= 1,062.5 MBd | 1,062.7 MBd | S18b | met |
| Latency, fixed | <= 148 cycles | 139, constant in every run | S18b, bench | met |
| Static IR drop per rail, 1.2 mW per SRAM | <= 3% | 2.12% (14.9 mV) | S18b | met |
| Power and energy, TT workload | reported | 60.63 mW, 28.5 pJ per symbol (release 1.2: 59.90 mW, 28.2 pJ) | S18b | measured |
| Signals on M1 to M7, grid on M8 and M9 | routing and grid checks | pass | S18b | met |
| Frozen outline | die <= 15,727 um2 | 137.376 x 114.480 um (15,727 um2), the release 1.0 outline, pins and grid | S18b | met |
| Size | about 50,000 cells | 51,077 placed (504 spares), 41,581 synthesized | S18b | met |
| Outline 1.2:1, start utilization | release 1.0 outline derived at 56%; release 1.2.1 at its own 57% within 1 point after cloning, -1 to +2 placed | 55.44% for the floorplan's netlist, 57.26% after cloning and spares, 57.55% placed, 61.53% at the end | F, C15 | met |
| SLVT share | <= 28% of cells | 24.17% | C15 | met |
| Register fanout after cloning from placed timing | <= 24 sinks | worst 24 | C15 | met |
| LLR-lane stage balance at SS | band <= 50 ps | 29.5 ps | C15 | met |
| Port registers against mean clock arrival | within 30 ps | pass at SS and FF | C15 | met |
| Scan: 16 chains shift | flush of every chain | 16 chains, 8,302 flops | C15 | met |
| No control output unknown after a reset | four-state run | pass on RTL and final netlist; the port reset bench's first access after the resets is a write | C15, B3 | met |
| Control port under a main reset | interface, Section 5 | port reset bench: 3 runs pass, fail on the RTL without the mend, and its fault fails | B3 | met |
| Flops that take a reset as data | each in a class of specification 10.4 | 402 registers walked in the release 1.2.1 and low-power RTL; none unmatched | RC1 | met |
| Hand-off timing models against flat timing | within 8 ps | worst 0.8 ps (shift SS, scan_out), from sign-off's extraction | C15 | met |
| DRC and LVS | no marker beyond stock | 0 judged markers in the record run's draw and 12 named draws (seeds 701 to 712); 143 of 168 windows, 44 of the 54 with port or SRAM pins | S18b, D8, D9 | met on the windows checked |
| Equivalence, netlist against RTL | proved | S18b equiv and rtl pass; `make main-equiv`: EQUIVALENT | S18b, C15 | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100.0% and 99.5%; 29 of 30 and 18 of 20 | S18b | met |
| Whole sign-off | SIGNOFF PASS | PASS with `--record`, 29 passed; S18 on the same layout failed only its shift hold (run record 21) | S18b | met |
| CI from a clean clone, empty HOME | about 20 minutes | 925 s | CI25 (commit 858e7fc) | met |

## Status

Release 1.2.1 and its grades are built from the release 1.2.1 RTL and
judged on their own new layouts:

| Grade | Record run | Verdict | Own checks | Equivalence |
|---|---|---|---|---|
| 1.2.1 `dmap` | S18b, commit 4164fff | SIGNOFF PASS, 29 passed | C15: all 8 pass | EQUIVALENT |
| 1.2.1c `dmap_compact` | S19, commit 8155967 | SIGNOFF PASS, 29 passed | C16: all 8 pass | EQUIVALENT |
| 1.2.1f `dmap_fast` | S22, commit e29e55e | SIGNOFF PASS, 29 passed | C19: all 8 pass | EQUIVALENT |
| 1.2.1p `dmap_low_power` | S21, commit ec5699e | SIGNOFF PASS, 29 passed | C18: all 8 pass | EQUIVALENT |

Release runs (`signoff run ... --release`), both on commit 6ee173e: R7 on
release 1.2.1 ended in SIGNOFF PASS with 30 checks passed, the record check
among them, and R8 on release 1.2.1f the same, 30 passed (run record 22).
At a release only the design's own bench counts toward the mutant bars, and
the control draw stands exactly at its bar (14 of 20 against 14) in both.

Not run for release 1.2.1, and so not yet shown:

- A clean `make signoff` from a new clone. A clean clone rebuilt the four
  grades with `make` to their GDS, SPEF and netlist digests and committed
  views (CB1), but the whole runs, own checks and equivalence proofs ran in
  the working build, and the release checks were not run (`clean_rebuild`).
- The release runs of releases 1.2.1c and 1.2.1p.
- DRC windows beyond those drawn: no draw reached 10 of the 54 pin windows
  of release 1.2.1, 27 of release 1.2.1f, 26 of release 1.2.1p and 42 of
  the 51 of release 1.2.1c (`drc_windows_1_2_1`).

Open items and estimates, each also a project row in `signoff/pending`:

- The SRAM timing and power rest on the kit's typical-only view, so those
  figures are estimates, and the GDS holds the SRAM as an empty cell that
  the integrator fills (`sram_typical_views`).
- Sign-off's mutant draws leave three survivors of the new control logic
  in every grade (29 of 30 and 18 of 20). The port reset bench, which is not
  one of sign-off's extra benches, catches all three as hand-made faults in
  its preload run: `u_main_sync.stage2` held at 1 in `port_load`,
  `port_again` cleared at every edge, and the PORT_ACK branch that repeats a
  held-back acknowledge sent to an unused state. Its split run passes on
  the third, which is kept as that run's miss
  (`tests/faults/missed_port_reset_ack_recovery.patch`, `port_reset_mutant`).
- Clip count bits 23 to 31 are out of reach of a bench run in CI time, so
  a mutant that holds one of them at zero would survive; the design's bench
  reaches bits 16 to 22 (`clip_mutant_survivors`).
- The reference model applies a BIN write to pairs with `t + 131 >= w`,
  one pair more than the register effect table of the specification and
  the RTL (`t + 130 >= w`). The locked cases never show it, and the control
  edge bench corrects it in its own generator (`model_bin_write_edge`).
- The scale unit and LLR dimension benches build their unit from the RTL,
  while sign-off mutates a flattened copy of `dmap`, so no sign-off mutant
  reaches them, and no input reaches bit 5 of either operand of the level 0
  against level 7 compare, which is proved equivalent only on the unit
  (`fast_unit_mutants`).
- The control edge bench holds freeze in one direction per run, and holds
  rate and freeze on lane 0 only (`edge_bench_lanes`).
- The timing model check holds port groups, not single ports. The models
  of release 1.2.1c come from the flow's extraction and are 7.6 ps off flat
  timing by group at SS, against the 8 ps bound; the other grades' come
  from sign-off's extraction (`timing_model_ports`).

Weaknesses found while making release 1.2.1:

- `u_ctrl.ack_out` samples the unsynchronized main reset at the edge out of
  PORT_CAPTURE, so that `cfg_ack` never rises while `rst_n` is low. Its
  value is used one cfg_clk period later, which gives it the resolution time
  of a synchronizer's first stage, not more (specification, Section 10.4).
- The data flops behind the clock gates of the lanes and the adaptation
  engine take the main reset through their gates' enables, which the
  gating benches require open at every reset edge. They hold only data that
  a valid tag cleared by the same reset qualifies (specification, Section
  10.4).
- The start figure of release 1.2.1 is checked against its own setting of
  57%, which was set from the measured netlist in the frozen outline, as
  for the speed and low-power grades.
- The port reset bench splits flops only at the two edges after the one at
  which the synchronized acknowledge rises, and runs on the RTL alone
  (testbench notes of the port reset bench).

## Release 1.2.1

Release 1.2.1 mends three faults of the control port under a main reset,
which every grade built from the release 1.2 RTL had (run record 21):

- A preload that a main reset cut was performed again after
  initialization from the cleared PRE_LO and PRE_HI, and wrote scale 0 into
  its bin. The port now marks a request that it holds when it sees the
  reset (`port_again`), and the clk side acknowledges such a preload without
  writing it, so its bin keeps the default scale.
- A fall of `rst_n` inside the capture window of a cfg_clk edge could leave
  the handshake flops apart and hang the port. The sequencer now takes the
  main reset through a two-flop synchronizer (`u_ctrl.u_main_sync`). Only
  the rise of `cfg_ack` and the read data capture take it unsynchronized,
  so that neither happens while `rst_n` is low, and an acknowledge that the
  reset holds back is repeated.
- `cfg_rdata` was unknown after reset until the first read. A write now
  captures zero.

The change is one patch, `eco/dmap_1_2_1.patch`, which `make v12-src`
applies after the release 1.1 and 1.2 patches, so all four grades take it.
What a main reset does to an access in flight is stated in DMAP interface,
Section 5, and the specification, Section 10.1. The specification, Section
10.4, classifies every flop that a reset reaches and does not clear, and
`make check-reset-cone` holds the RTL of both RTL copies to that table. The
port reset bench (`tb/port_reset_bench.rst`) drives each fault at the
ports: a cut preload with a readback of its bin, a main reset on a port
edge with every flop whose input depends on the reset taking either value
on its own, and a four-state run whose first access is a write. Each run
fails on the RTL with the mend taken back and passes on release 1.2.1.

A new RTL can't be carried by metal alone, so release 1.2 (a metal-only
ECO on release 1.1, itself an ECO on release 1.0) gives way to a new
layout: release 1.2.1 is laid out afresh from its synthesis in the
release 1.0 outline, pins and grid, with the 504 spare cells of the other
grades (`flow/main.mk`, `flow/main/setup.tcl`). Releases 1.2c, 1.2f and
1.2p were laid out again as 1.2.1c, 1.2.1f and 1.2.1p, with their settings
unchanged but for the cloning of 1.2.1f. The layouts of releases 1.0 to
1.2p, their ECO stages and their digest checks are no longer built; they
run at commit 4dc1c17 (section Releases 1.0 to 1.2p).

## Release 1.2.1p

Release 1.2.1p is the low-power grade `dmap_low_power`: the release 1.2.1
function, cycle for cycle, at 941 ps, with each SRAM port clock of the two
table copies and the accumulator passed through a clock gate opened by
that port's enable. The kit's SRAM view charges both clock pins of a macro
at every edge whatever its enables, so in release 1.2.1 the five macros draw
35.3 of the 60.6 mW. The table copies read at about 31% of the edges and
write at 7%, and the accumulator reads and writes at about 81%. The
look-ahead and history read and write at every edge and keep the free
clock. The grade is laid out in the release 1.0 outline with the release
1.0 pins, M9 straps and cell name and the 504 spare cells, so that it drops
in where release 1.2.1 sits (integration notes, Section 15). Its plan is in
the specification, Section 17, its RTL change in
`eco/dmap_low_power.patch`, the rules of the new gates for the locked
gating benches in `eco/dmap_low_power_bench.patch`, its limits in
`signoff/dmap_low_power.limits.toml`, its configuration in
`signoff/dmap_low_power.toml`, and its settings and clock tree stage in
`flow/low_power/`. The shared clock tree stage would join every SRAM clock
pin back to the free clock, so the grade has its own, which keeps each
gated pin behind its gate. Both patches apply to the release 1.2.1 sources
as they did to release 1.2's, and the settings are those of release 1.2p,
which the grade replaces. Its layout and density are in
[doc/dmap_low_power_layout.png](doc/dmap_low_power_layout.png) and
[doc/dmap_low_power_density.png](doc/dmap_low_power_density.png).

The saving rests on the kit's SRAM view. A compiled SRAM whose view
charges a disabled edge less would show a smaller saving.

The table gives each target against the measurement on the release 1.2.1p
layout. S21 is the whole sign-off run with `--record` on commit
ec5699e, C18 the own checks (`make low-power-checks`, `make
low-power-gate-checks`, `make low-power-equiv`) on its parasitics, and F
the floorplan check that CI runs (run record 21).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Power, TT workload | <= 53.9 mW | 49.81 mW, 23.4 pJ per symbol | S21 | met |
| Power by part | reported | internal 33.68, switching 9.40, clock network 4.35, macros 25.02 (with 1.2 mW each assumed), leakage 0.73 mW | S21 | measured |
| Setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | +25.4 ps (func), +7.73 ns (shift) | S21 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.8 ps (FF), +36.1 ps (SS) in func; +8.8 ps (FF) in shift | S21 | met |
| Port budgets: sym 420 ps, llr 380 ps, cfg 2 ns | sdc check | pass | S21 | met |
| Lane throughput | >= 1,062.5 MBd | 1,062.7 MBd | S21 | met |
| Latency, fixed | <= 148 cycles | 139 | S21 | met |
| Die area, release 1.0 outline | <= 15,727 um2 | 137.376 x 114.480 um (15,727 um2) | S21 | met |
| Static IR drop per rail | <= 3% | 1.93% (13.5 mV) | S21 | met |
| Size | about 50,000 cells | 50,473 placed (504 spares), 41,590 synthesized | S21 | met |
| Start utilization | 57%, within 1 point after cloning, -1 to +2 placed | 55.44% for the floorplan's netlist, 57.20% after cloning, 57.49% placed, 60.88% at the end | F, C18 | met |
| SLVT share | <= 28% | 20.29% | C18 | met |
| Register fanout after cloning | <= 24 sinks | worst 22 | C18 | met |
| LLR-lane stage band at SS | <= 50 ps | 31.5 ps | C18 | met |
| Port registers against mean clock arrival | within 30 ps | pass at SS and FF | C18 | met |
| Scan: 16 chains shift | flush of every chain | 16 chains, 8,306 flops | C18 | met |
| No control output unknown after a reset | four-state run | pass on RTL and final netlist | C18 | met |
| Hand-off timing models against flat timing | within 8 ps | worst 0.8 ps (cfg_out setup, SS), from sign-off's extraction | C18 | met |
| Gated SRAM clock pins | each behind its own gate, free pins on the tree | 6 gated, 4 on the tree; the self-test fails on a gated pin moved to the free clock | C18 | met |
| SRAM clock bench, RTL and final netlist | every pulse as the port's enable, reset and scan_en give | 7 runs pass on the final netlist; 4 faults fail on the RTL (CI) | C18 | met |
| Equivalence, final netlist against synthesis and RTL | proved | S21 equiv and rtl pass; `make low-power-equiv` EQUIVALENT | S21, C18 | met |
| Views rebuild | equal to `views_low_power/` | 7 of 7 | S21 | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100.0% and 99.5%; 29 of 30 and 18 of 20 | S21 | met |
| DRC and LVS | no marker beyond stock | 0 judged markers in the record run's draw and 5 named draws (seeds 601 to 605); 114 of 168 windows, 28 of the 54 with port or SRAM pins | S21, D9 | met on the windows checked |
| CI from a clean clone, empty HOME | about 20 minutes | 1,007 s alone; 1,036 s with its first 12 minutes beside the end of S21 | CI22 (commit b051926), CI21 (commit 918811d) | met |
| Whole sign-off | SIGNOFF PASS | PASS with `--record`, 29 passed | S21 | met |

The views of release 1.2.1p are in `views_low_power/`. `make
low-power-layout` builds the layout and views into `build/dmap_low_power`,
`make low-power-checks`, `make low-power-gate-checks` and `make
low-power-equiv` check it, `make check-release-1.2.1p` holds its GDS, SPEF
and netlist to `views_low_power/SHA256SUMS`, and `make low-power-drc-draws`
runs its named DRC draws. The timing models of this grade are written from
sign-off's extraction of the layout (`signoff run --only parasitics`), so a
rebuild of the views needs a run of that check.

Weaknesses of release 1.2.1p carried from release 1.2p:

- At a release only the design's own bench counts for the mutant bars. In
  release 1.2p it caught 15 of the 20 control mutants of the draw (bar 14),
  four of the five that it missed being gating mutants that the gating
  bench catches.
- The `test_mode` run of the SRAM clock bench shifts 600 edges before each
  capture, more than the longest chain of this layout (549 flops). A
  layout with longer chains needs that count raised.

## Release 1.2.1f

Release 1.2.1f is the speed grade `dmap_fast`: the release 1.2.1 RTL, run
cycle for cycle with `clk` at 842 ps (1.1875 GHz), so that 64 slices carry
152 GBd. It is synthesized for 842 ps and laid out by the shared stage
scripts in exactly the release 1.0 outline, with the release 1.0 pins, M9
straps and cell name and the 504 spare cells of the other grades, so that
it drops in where release 1.2.1 sits (integration notes, Section 14). Its
limits are in `signoff/dmap_fast.limits.toml`, its configuration in
`signoff/dmap_fast.toml`, its settings in `flow/fast/setup.tcl` and
`constraints/dmap_fast_func.sdc`, and its plan in the specification,
Section 16. The settings are those of release 1.2f, which the grade
replaces, except that it clones registers from 16 sinks and keeps
`u_energy.difference_sum[18]` whole (specification, Section 16.8). Its layout and density are in
[doc/dmap_fast_layout.png](doc/dmap_fast_layout.png) and
[doc/dmap_fast_density.png](doc/dmap_fast_density.png).

The table gives each target against the measurement on the release 1.2.1f
layout. S22 is the whole sign-off run with `--record` on commit
e29e55e, C19 the own checks (`make fast-checks`, `make fast-equiv`) on
sign-off's extraction of the same layout, and F2 the floorplan check
(run record 22).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 842 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | +28.0 ps (func), +7.69 ns (shift) | S22 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +12.3 ps (FF), +38.9 ps (SS) in func; +12.3 ps (FF) in shift | S22 | met |
| Port budgets: sym 420 ps, llr 380 ps, cfg 2 ns | sdc check | pass | S22 | met |
| Lane throughput | >= 1,187.5 MBd | 1,187.6 MBd | S22 | met |
| Latency, fixed | <= 148 cycles | 139 | S22 | met |
| Die area, release 1.0 outline | <= 15,727 um2 | 137.376 x 114.480 um (15,727 um2) | S22 | met |
| Static IR drop per rail | <= 3% | 2.75% (19.3 mV) | S22 | met |
| Power and energy, TT workload | reported | 66.91 mW, 28.2 pJ per symbol | S22 | measured |
| Size | about 50,000 cells | 51,955 placed (504 spares), 43,219 synthesized | S22 | met |
| Start utilization | 58%, within 1 point after cloning, -1 to +2 placed | 56.65% for the floorplan's netlist, 58.66% after cloning, 58.96% placed, 62.32% at the end | F2, C19 | met |
| SLVT share | <= 28% | 22.85% | C19 | met |
| Register fanout after cloning | <= 24 sinks | worst 22 | C19 | met |
| LLR-lane stage band at SS | <= 50 ps | 28.7 ps | C19 | met |
| Port registers against mean clock arrival | within 30 ps | pass at SS and FF | C19 | met |
| Scan: 16 chains shift | flush of every chain | 16 chains, 8,388 flops | C19 | met |
| No control output unknown after a reset | four-state run at 842 ps | pass on RTL and final netlist | C19 | met |
| Hand-off timing models against flat timing | within 8 ps | worst 0.4 ps (func and shift SS, cfg_rdata), from sign-off's extraction | C19 | met |
| Equivalence, final netlist against synthesis and RTL | proved | S22 equiv and rtl pass; `make fast-equiv` EQUIVALENT | S22, C19 | met |
| Views rebuild | equal to `views_fast/` | 7 of 7 | S22 | met |
| DRC and LVS | no marker beyond stock | 0 judged markers in the record run's draw and 6 named draws (seeds 501 to 506); 122 of 168 windows, 27 of the 54 with port or SRAM pins | S22, D9 | met on the windows checked |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100.0% and 99.5%; 29 of 30 and 18 of 20 | S22 | met |
| Whole sign-off | SIGNOFF PASS | PASS with `--record`, 29 passed | S22 | met |

The views of release 1.2.1f are in `views_fast/`, with timing models
written from sign-off's extraction of the layout, since the flow's own put
the cfg_clk outputs 11.1 ps off flat timing. `make fast-layout` builds the
layout and views into `build/dmap_fast`, `make fast-checks` and `make
fast-equiv` check it, `make check-release-1.2.1f` holds its GDS, SPEF and
netlist to `views_fast/SHA256SUMS`, and `make fast-drc-draws` runs its
named DRC draws. The func views are written from the 842 ps constraints,
and `make fast-views` fails if they are not.

## Release 1.2.1c

Release 1.2.1c is the release 1.2.1 RTL (`make v12-src`), synthesized as for
release 1.2.1 and laid out in the compact outline of 129.600 x 108.000 um,
whose size, pin pitch, macro columns, grid and spares the plan derives
(DMAP specification, Section 15). It has the same pins in the same order on
the same edges as release 1.2.1, and its cell is also named `dmap`. The two
outlines are told apart by the abstract's size and the pin positions
(integration notes, Section 13). The flow is a second block on the shared
stage scripts: `flow/compact/setup.tcl` holds its settings,
`flow/compact/spares.tcl` adds 36 spare groups (504 cells) after register
cloning, and `flow/compact.mk` gives its make rules. Its own targets come
from `signoff/dmap_compact.limits.toml` and the plan. The settings are
those of release 1.2c, which the grade replaces.

The table gives each target against the measurement on the release 1.2.1c
layout. S19 is the whole sign-off run with `--record` on commit 8155967,
C16 the own checks (`make compact-checks`, `make compact-equiv`) on its
parasitics, and F the floorplan check (run record 21).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Die area | <= 14,000 um2 | 129.600 x 108.000 um (13,997 um2), core 122.580 x 103.680 um | S19 | met |
| Setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | +23.7 ps (func), +7.66 ns (shift) | S19 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +12.5 ps (FF), +28.9 ps (SS) | S19 | met |
| Port budgets: sym 420 ps, llr 380 ps, cfg 2 ns | sdc check | pass | S19 | met |
| Lane throughput | >= 1,062.5 MBd | 1,062.7 MBd | S19 | met |
| Latency, fixed | <= 148 cycles | 139 | S19 | met |
| Static IR drop per rail, 1.2 mW per SRAM | <= 3% | 2.28% (16.0 mV) | S19 | met |
| Power and energy, TT workload | reported | 60.31 mW, 28.4 pJ per symbol | S19 | measured |
| Signals on M1 to M7, grid on M8 and M9 | routing and grid checks | pass | S19 | met |
| Outline 1.2:1, start near 64% after cloning | 64% within 1 point | 62.64% for the floorplan's netlist, 64.71% after register cloning; placed start 65.04%, final 68.94% | F, C16 | met |
| Size | about 50,000 cells | 50,395 placed (504 spares), 41,581 synthesized | S19 | met |
| SLVT share | <= 28% | 19.85% | C16 | met |
| Register fanout after cloning from placed timing | <= 24 sinks | worst 19 | C16 | met |
| LLR-lane stage balance at SS | band <= 50 ps | 28.5 ps | C16 | met |
| Port registers against mean clock arrival | within 30 ps | pass at SS and FF | C16 | met |
| Scan: 16 chains shift | flush of every chain | 16 chains, 8,338 flops | C16 | met |
| No control output unknown after a reset | four-state run | pass on RTL and final netlist | C16 | met |
| Hand-off timing models against flat timing | within 8 ps | worst 7.6 ps (LLR outputs, SS), from the flow's extraction | C16 | met |
| Equivalence, final netlist against synthesis and RTL | proved | S19 equiv and rtl pass; `make compact-equiv` EQUIVALENT | S19, C16 | met |
| Views rebuild | equal to `views_compact/` | 7 of 7 | S19 | met |
| DRC and LVS | no marker beyond stock | 0 judged markers in the record run's draw, 36 of the 143 windows and 9 of the 51 with port or SRAM pins | S19 | met on the windows checked; no named draws |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100.0% and 99.5%; 29 of 30 and 18 of 20 | S19 | met |
| Whole sign-off | SIGNOFF PASS | PASS with `--record`, 29 passed | S19 | met |

`make compact-layout` builds release 1.2.1c into `build/dmap_compact` from
the release 1.2.1 synthesis, `make compact-checks` and `make compact-equiv`
check it, `make check-release-1.2.1c` holds its GDS, SPEF and netlist to
`views_compact/SHA256SUMS`, and `make -j3 compact-drc-draws` runs its named
DRC draws. Its views are in `views_compact/`, with timing models from the
flow's own extraction.

## Releases 1.0 to 1.2p

The releases before 1.2.1 are superseded by it and are no longer built by
`make`, `make signoff` or CI. Their layouts, ECO stages, digest checks
and own checks stay in the tree and run at commit 4dc1c17, where a clean
`make signoff` (C7) rebuilt each to its recorded digests and judged
releases 1.2, 1.2c, 1.2f and 1.2p whole with `SIGNOFF PASS`. Their records
are run records 1 to 20.

| Release | Layout | Sign-off | Scripts at commit 4dc1c17 |
|---|---|---|---|
| 1.0 | from its RTL (`rtl/`) | S9, release run R1 | `make layout check-release-1.0` |
| 1.1 | CLIP0 and CLIP1 by a functional ECO on the routed release 1.0 database, with 504 spare cells | S10, R2 | `make eco-layout check-release-1.1` (`flow/clip_eco.mk`, `flow/clip_patch.tcl`) |
| 1.2 | VERSION by rewiring eight spare gates of release 1.1 in metal only | S11, R3 | `make v12-layout check-release-1.2` (`flow/version_eco.mk`, `flow/version_patch.tcl`) |
| 1.2c | release 1.2 logic in the compact outline | S13, R4 | `make compact-layout check-release-1.2c` |
| 1.2f | release 1.2 logic at 842 ps | S16, R5 | `make fast-layout check-release-1.2f` |
| 1.2p | release 1.2 logic with gated SRAM port clocks | S17, R6 | `make low-power-layout check-release-1.2p` |

The release 1.0 sources in `rtl/`, `tb/`, `model/` and `tests/` and the
release 1.1 and 1.2 patches are unchanged, since release 1.2.1 is built
from them with its own patch on top. The make rules of the release 1.0
flow (`make layout`, `make views`, `make checks`) and of the ECOs
(`flow/clip_eco.mk`, `flow/version_eco.mk`) stay in the tree but are run
at commit 4dc1c17 only: at later commits the release 1.2 sources carry the
release 1.2.1 patch, which the metal-only ECO of release 1.2 does not
implement.

## Building and testing

| Command | What it does |
|---|---|
| `make` | the four grades of release 1.2.1 from their synthesis to GDS with their views: release 1.2.1 (`build/dmap_main/final.*`), 1.2.1c in the compact outline (`build/dmap_compact/final.*`), the speed grade 1.2.1f (`build/dmap_fast/final.*`) and the low-power grade 1.2.1p (`build/dmap_low_power/final.*`) |
| `make signoff` | builds each grade, holds it to its recorded digests, runs its whole sign-off, its own checks and its equivalence proof, and then the checks that CI leaves out; the steps run under make -j3 with one whole run at a time, and each step's time and result go to `build/signoff_steps.txt` |
| `make -j4 ci CI_FUNCTION_JOBS=8 CI_MUTANT_JOBS=7` | the continuous-integration test, as `.ci/run` calls it, in four groups side by side on the low-power grade: sign-off's lock, design, bench and coverage checks with the six extra benches; sign-off's mutant draw in a run of its own; the long runs of the main, unit, LLR port, gating case, control edge, request fall, port reset and SRAM clock benches with their faults; and the model tests, the low-power grade through placement with the early sign-off, its floorplan check and its self-test, the equivalence of its placed netlist against its RTL, and the reset cone check with its self-test |
| `make v12-src`, `make v12-synth`, `make v12-model-test` | the release 1.2.1 sources (release 1.0 with the release 1.1, 1.2 and 1.2.1 patches), their synthesis and the model tests |
| `make main-layout`, `make main-views-commit`, `make main-pictures` | release 1.2.1 with its views, their copy into `views/`, and its pictures in `doc/` |
| `make main-checks`, `make main-equiv`, `make check-release-1.2.1` | the own checks, the equivalence proof and the digest check of release 1.2.1 |
| `make main-place`, `make main-early`, `make main-check-floorplan`, `make main-equiv-place` | release 1.2.1 through placement and its placement checks |
| `make -j3 main-drc-draws` | named DRC draws on release 1.2.1 and the report of the windows with port and SRAM pins |
| `make port-reset-bench`, `make port-reset-bench-unmended`, `make port-reset-bench-faults` | the port reset bench on release 1.2.1, on the RTL with the mend taken back, and on its fault copies |
| `make check-reset-cone`, `make check-reset-cone-selftest` | the reset cone check of the release 1.2.1 and low-power RTL, and its run on the RTL without the mend |
| `make compact-layout`, `make compact-views-commit`, `make compact-pictures` | release 1.2.1c, its views and their copy into `views_compact/`, and its pictures in `doc/` |
| `make compact-checks`, `make compact-equiv`, `make check-release-1.2.1c` | the own checks, the equivalence proof and the digest check of release 1.2.1c |
| `make compact-place`, `make compact-early`, `make compact-check-floorplan`, `make compact-equiv-place` | the compact flow through placement and its placement checks |
| `make -j3 compact-drc-draws` | the named DRC draws on release 1.2.1c and the report of the windows with port and SRAM pins |
| `make fast-src`, `make fast-bench`, `make fast-bench-periods`, `make fast-bench-faults` | the speed grade's sources with its bench patch, sign-off's bench group at 842 ps, every run of both benches at 941 and 842 ps (and `lookup` at 0.8 and 1.0 ns) in four states, and the time-out mutants |
| `make fast-layout`, `make fast-views-commit`, `make fast-pictures`, `make fast-density` | release 1.2.1f with its views, their copy into `views_fast/`, and its pictures in `doc/` |
| `make fast-checks`, `make fast-equiv`, `make check-release-1.2.1f` | the own checks, the equivalence proof and the digest check of release 1.2.1f |
| `make fast-place`, `make fast-early`, `make fast-check-floorplan`, `make fast-equiv-place`, `make fast-function` | the speed grade's flow through placement, its placement checks, and sign-off's function groups at 842 ps |
| `make fast-drc-draws` | the named DRC draws on release 1.2.1f and the report of the windows with port and SRAM pins |
| `make low-power-src`, `make low-power-synth`, `make low-power-layout`, `make low-power-views-commit`, `make low-power-pictures low-power-density` | the low-power grade's sources (the release 1.2.1 sources with its RTL and bench patches), its synthesis, release 1.2.1p with its views, their copy into `views_low_power/`, and its pictures in `doc/` |
| `make low-power-checks`, `make low-power-equiv`, `make low-power-gate-checks`, `make check-release-1.2.1p` | the own checks, the equivalence proof, the gated SRAM clock checks on the final netlist and the digest check of release 1.2.1p |
| `make low-power-place`, `make low-power-early`, `make low-power-check-floorplan low-power-floorplan-selftest`, `make low-power-equiv-place` | the low-power flow through placement and the checks that CI runs on it |
| `make low-power-drc-draws`, `make low-power-arrival` | the named DRC draws on release 1.2.1p with the report of its windows, and the clock arrival at the SRAM gates and pins |
| `make edge-bench`, `make edge-bench-sweep`, `make edge-bench-faults` | the control edge bench at both periods, its long sweep and its faults |
| `make unit-benches`, `make unit-bench-faults` | the scale unit and LLR dimension benches, every input, and their faults |
| `make llr-port-bench llr-port-bench-faults`, `make gating-cases-bench gating-cases-faults` | the LLR port bench and the gating case bench at 842 and 941 ps, and their fault copies |
| `make sram-clock-bench sram-clock-bench-faults sram-clock-bench-netlist`, `make request-fall-bench request-fall-bench-faults` | the SRAM clock bench on the RTL, its faults and its runs on the final netlist, and the request fall bench on the release 1.2.1 and low-power RTL with its faults |
| `make llr-dim-compare-proof llr-dim-compare-proof-selftest` | the unit proof of the LLR compare mutants and its two bad inputs |
| `make release-checks` | the checks that CI leaves to make signoff: sign-off's function groups of the speed grade, release 1.2.1, the compact and the speed grade through placement with their early sign-off, floorplan checks and placed-netlist equivalence, and the proof of the LLR compare mutants |
| `make model` | regenerates the test cases from the reference model |
| `make paths` | worst setup and hold path of each path class |

The `make -j4 ci` line above is the test command that `.ci/run` calls. `build/` may be a link
to a cache folder; every stage is rebuilt when the content of its inputs
changes.

The project needs the sign-off command `signoff`, which judges every
result; only its `SIGNOFF PASS` counts as signed off. It also needs the
team's synthesis, layout, simulation and equivalence tools, OpenROAD,
KLayout, Yosys, Verilator, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). The tools, their versions and the
steps each one runs are listed in `tools/README.rst`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes, layout pictures |
| `views/` | hand-off views of the release 1.2.1 layout |
| `views_compact/` | hand-off views of the release 1.2.1c layout (compact outline) |
| `views_fast/` | hand-off views of the release 1.2.1f layout (speed grade) |
| `views_low_power/` | hand-off views of the release 1.2.1p layout (low-power grade) |
| `rtl/` | Verilog of release 1.0, one module per file |
| `eco/` | the release 1.1, 1.2 and 1.2.1 patches, the speed grade's bench patch, the low-power grade's RTL and bench patches, their design descriptions, the release 1.1 ECO logic and the GDS digests of releases 1.0 and 1.1 |
| `models/` | simulation models of the SRAM and of the library cells used in the RTL |
| `model/`, `tests/` | bit-exact reference model, the test cases it generates, the case generators of the new benches, the hand-made faults (`tests/faults/`) and the unit proof of the LLR compare mutants (`tests/proofs/`) |
| `tb/` | self-checking testbench, the benches of the own checks, and the control edge, scale unit, LLR dimension, LLR port, gating case, request fall, port reset and SRAM clock benches with their notes |
| `constraints/` | one SDC per mode (`func`, `shift`), and the speed grade's functional SDC at 842 ps |
| `flow/` | layout scripts by stage and their make rules, the make rules and settings of release 1.2.1 (`flow/main.mk`, `flow/main/`), the settings and spare stage of the compact outline (`flow/compact/`), the settings and make rules of the speed grade (`flow/fast/`, `flow/fast.mk`, `flow/fast_src.mk`), the settings, clock tree stage and make rules of the low-power grade (`flow/low_power/`, `flow/low_power.mk`, `flow/low_power_src.mk`), and the ECO stages of releases 1.1 and 1.2 |
| `scripts/` | floorplan check, the own sign-off checks (with the gated SRAM clock check and the reset cone check), the DRC window map, the spare map, the SRAM clock arrival report and the wiring comparison |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, sign-off figures and run records |
