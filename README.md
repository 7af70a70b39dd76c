# DMAP: probabilistic-shaping 64QAM soft demapper

DMAP is one slice of the demapper of an 800G coherent DSP. Every cycle of
its 1.0625 GHz clock it takes two dual-polarization 64QAM symbols and
returns twelve 6-bit max-log LLRs for each, with a programmable log-prior
per amplitude and a noise variance conditioned on the energy of a
512-symbol window. The variance table adapts in the field from
decision-directed error. The block is hardened flat in ASAP7 with about
50,000 cells and five 128x64 two-port SRAMs. Release 1.1 adds a count of
the clipped LLRs of each lane, read through the control port, as an ECO on
the release 1.0 layout, with spare cells for later metal-only fixes.

<img src="doc/dmap_layout.png" width="400" alt="DMAP release 1.1 layout: SRAM columns in the west, lanes in the east">
<img src="doc/dmap_density.png" width="400" alt="Logic cell density of the release 1.1 layout, fill not counted">

The second picture gives the share of each 2.16 um bin's free row area that
logic cells take, with fill, tap and decap cells not counted. Hatched boxes
are the SRAMs, red strips placement blockages, and dark purple marks rows
that hold only fill, which the layout picture draws as dark patches.

## Targets and results

The table gives each target of the specification against the newest
measurement, on the release 1.1 layout. Figures marked S10 come from the
whole sign-off run 10 on commit f8d3d49; C10 from the project's own checks
(`make eco-checks`) on the same layout; D2 from the further draws of the
DRC deck on it (run record 13); F from the floorplan check of the release
1.0 flow, which CI runs. Run records are in `runs/`.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | +20.1 ps (func), +7.67 ns (shift) | S10 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.6 ps (FF), +21.9 ps (SS) | S10 | met |
| Port budgets: sym 420 ps, llr 380 ps, cfg 2 ns | sdc check | pass | S10 | met |
| Lane throughput | >= 1,062.5 MBd | 1,062.7 MBd | S10 | met |
| Latency, fixed | <= 148 cycles | 139, constant in every run | S10, bench | met |
| Static IR drop per rail, 1.2 mW per SRAM | <= 3% | 2.32% (16.3 mV) | S10 | met |
| Signals on M1 to M7, grid on M8 and M9 | routing and grid checks | pass | S10 | met |
| Frozen outline | die <= 15,727 um2 | 137.376 x 114.480 um (15,727 um2) | S10 | met |
| Release 1.0 cells, pins and outline kept | frozen placement, pins, pin order, outline | pass: 1,041 cells added, none moved or removed, 908 nets rerouted | S10 | met |
| Size | about 50,000 cells | 49,643 placed (504 of them spares), 41,551 synthesized | S10 | met |
| Outline 1.2:1, 56% at the start | 56% | 54.98% for the floorplan's netlist, 56.19% after register cloning; placed start 56.48%, release 1.1 final 60.46% | F, C10 | met |
| SLVT share | <= 28% of cells | 18.28% | C10 | met |
| Register fanout after cloning from placed timing | <= 24 sinks | worst 24 | C10 | met |
| LLR-lane stage balance at SS | band <= 50 ps | 33.0 ps | C10 | met |
| Port registers against mean clock arrival | within 30 ps | within 30 ps at SS and FF; clk skew 27.6 ps (SS), 15.9 ps (FF) | C10 | met |
| Scan: 16 chains shift | flush of every chain | 16 chains, 8,242 flops, as recorded | C10 | met |
| No control output unknown after a reset | four-state run | pass on RTL and final netlist | C10 | met |
| Hand-off timing models against flat timing | within 8 ps | func and shift, SS and FF: worst 6.4 ps | C10 | met |
| DRC and LVS | no marker beyond stock | 0 judged markers in 25 draws; 148 of 168 windows, 108 of the 115 that the ECO touched | S10, D2 | met on the windows checked |
| Equivalence, netlist against RTL | proved | S10 equiv and rtl pass; `make eco-equiv`: EQUIVALENT | S10, own | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100.0% and 99.4%; 30/30 and 20/20 (16/20 by the design's own bench) | S10 | met |

## Status

Release 1.1 is signed off on the ECO layout: the whole sign-off run S10 on
commit f8d3d49 ended in `SIGNOFF PASS` (30 checks passed; antenna, levels,
faults and record not applicable), with the `[frozen]` table of
`signoff/dmap.toml` holding every release 1.0 cell, the pins, their order
and the outline. Every own check passed on the same layout (C10). The
layout pictures are of this layout.

Open items and estimates, each also a project row in `signoff/pending`:

- The SRAM timing and power rest on the kit's typical-only view, so those
  figures are estimates, and the GDS holds the SRAM as an empty cell that
  the integrator fills.
- Of the 115 DRC windows that hold ECO cells or rerouted nets, seven were
  not reached by 25 draws of the deck (run record 13): three over SRAMs and
  four on the die's east and north edges.
- The gating bench checks every clock gate, but not a readback that times
  out, an access abandoned or repeated by a reset, or `scan_en` high.
- The design's own bench catches 16 of the 20 control mutants; the other
  four are clock-gating faults that only the gating bench sees, and extra
  benches do not count at a release.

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

The figures of the table above are those of the release 1.1 layout. The
release run R2 (`signoff run signoff/dmap.toml --release`) on commit
525e51e ended in `SIGNOFF PASS` (31 passed, the record check included)
with the same figures, and CI passed on that commit from a clean clone with
an empty HOME. At a release the gating bench does not count, so four
clock-gating mutants survive the design's own bench there (16 of 20, bar
14). `make signoff` in a new clone with an empty `build/` (commit 557f2ca)
rebuilt release 1.0 to its recorded GDS and release 1.1 byte for byte,
ended in `SIGNOFF PASS` and passed all own checks (C2); a first try had
failed because nothing built the release 1.1 synthesis that sign-off reads. Both are in run record 14.

`make ci` builds and proves the release 1.0 layout through placement (its
placed netlist, with register clones, against its synthesized netlist),
and runs the function checks of release 1.1 (bench, coverage, mutants, and
a second mutant draw from the clip logic and the control port). The ECO
needs the routed release 1.0 database, so `make signoff` builds it and
proves it: `make eco-equiv` takes the ECO's final netlist against the
release 1.1 synthesis, with the release 1.0 clone hints, and that against
the release 1.1 RTL.

Not run: a rebuild at another thread count, a trial of spare flops, LVS
beyond sign-off's metal trace (the kit has no LVS deck), and further DRC
draws for the seven ECO windows.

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
| `make` | release 1.0 from synthesis to GDS (`build/dmap/final.*`), then the release 1.1 ECO on it (`build/dmap_1_1/final.*`) and its views |
| `make signoff` | the release 1.0 digest check, the whole sign-off run on the release 1.1 layout, then the own checks on it |
| `make ci` | the continuous-integration test: model tests of both releases, sign-off function checks of release 1.1 (bench, coverage, mutants, and a mutant draw from the clip logic), the release 1.0 flow through placement with the early sign-off and the floorplan check, and equivalence of its placed netlist, with its register clones, against the RTL |
| `make eco-src`, `make eco-synth` | the patched release 1.1 sources and their synthesis |
| `make eco-layout`, `make eco-views`, `make eco-views-commit` | the ECO layout and its hand-off views, and their copy into `views/` |
| `make eco-checks`, `make eco-equiv` | the own checks and the equivalence proof of the ECO layout |
| `make eco-bench` | the release 1.1 benches and the clip-count unit bench in four-state simulation |
| `make eco-pictures`, `make eco-drc-windows` | the README pictures; the DRC windows of draws on the ECO layout |
| `make check-release-1.0` | compares the rebuilt release 1.0 GDS with its recorded SHA-256 |
| `make bench` | the release 1.0 testbench runs in four-state simulation |
| `make model` | regenerates the test cases from the reference model |
| `make equiv` | equivalence of the synthesized netlist against the RTL |
| `make views` | hand-off views of the release 1.0 layout |
| `make checks` | the project's own sign-off checks on the release 1.0 layout |
| `make paths` | worst setup and hold path of each path class |
| `make checks-selftest` | shows every own check failing on a spoiled input |

`make ci` is the test command that `.ci/run` calls. `build/` may be a link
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
| `views/` | hand-off views of the release 1.1 layout |
| `rtl/` | Verilog of release 1.0, one module per file |
| `eco/` | the release 1.1 patch, its design description, the ECO logic and the release 1.0 GDS digest |
| `models/` | simulation models of the SRAM and of the library cells used in the RTL |
| `model/`, `tests/` | bit-exact reference model and the test cases it generates |
| `tb/` | self-checking testbench and the benches of the own checks |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout scripts by stage and their make rules, the ECO stages of release 1.1 |
| `scripts/` | floorplan check and the own sign-off checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, sign-off figures and run records |
