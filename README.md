# DMAP: probabilistic-shaping 64QAM soft demapper

DMAP is one slice of the demapper of an 800G coherent DSP. Every cycle of
its 1.0625 GHz clock it takes two dual-polarization 64QAM symbols and
returns twelve 6-bit max-log LLRs for each, with a programmable log-prior
per amplitude and a noise variance conditioned on the energy of a
512-symbol window. The variance table adapts in the field from
decision-directed error. The block is hardened flat in ASAP7 with about
50,000 cells and five 128x64 two-port SRAMs.

<img src="doc/dmap_layout.png" width="420" alt="DMAP final layout: SRAM columns in the west, lanes in the east">

## Targets and results

The table gives each target of the specification against the newest
measurement. Figures marked S7 come from sign-off run 7 on commit 41e782f,
whose layout is bit for bit that of commit 344c0d0; figures marked C5 come
from the project's own checks on the same layout (`make checks`). Run
records are in `runs/`.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | +27.9 ps (func), +7.7 ns (shift) | S7 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.7 ps (FF), +36.7 ps (SS) | S7 | met |
| Port budgets: sym 420 ps, llr 380 ps, cfg 2 ns | sdc check | pass | S7 | met |
| Lane throughput | >= 1,062.5 MBd | 1,062.7 MBd | S7 | met |
| Latency, fixed | <= 148 cycles | 139, constant in every run | S7, bench | met |
| Static IR drop per rail, 1.2 mW per SRAM | <= 3% | 2.76% (19.3 mV) | S7 | met |
| Signals on M1 to M7, grid on M8 and M9 | routing check | pass; grid on M9 only | S7 | met (see DR-16) |
| Size | about 50,000 cells | 52,404 placed, 41,944 synthesized | S7 | met |
| Outline 1.2:1, 56% at the start | 56% | 57.3% placed start (56.0% at floorplan), die 137.376 x 114.480 um | C5 | met |
| SLVT share | <= 28% of cells | 20.96% | C5 | met |
| Register fanout after cloning | <= 24 sinks | worst 23 | C5 | met |
| LLR-lane stage balance at SS | band <= 50 ps | 29.0 ps | C5 | met |
| Port registers against mean clock arrival | within 30 ps | 10.6 ps (SS), 10.4 ps (FF) | C5 | met |
| Scan: 16 chains shift | flush of every chain | 16 chains, 8,401 flops, as recorded | C5 | met |
| No control output unknown after a reset | four-state run | pass on RTL and final netlist | C5 | met |
| DRC and LVS | no marker beyond stock | 0 (36 of 168 windows) | S7 | met |
| Equivalence, netlist against RTL | proved | EQUIVALENT (synthesized and placed) | make equiv, make ci | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100.0% and 99.4%; 30/30 and 16/20 | S7 | met |

## Status

DMAP is signed off: the whole sign-off run S7 on commit 41e782f ended in
`SIGNOFF PASS` (28 checks passed; frozen, antenna, rebuilt, levels, faults
and record not applicable), and every own check passed on the same layout
(C5). The layout picture is of that layout. The commit proposed for RTL
freeze is 41e782f, with the outline above (die 137.376 x 114.480 um,
15,727 um2; core 130.356 x 110.160 um, 14,360 um2). CI (`make ci`) passed
on the same commit from a clean clone with an empty HOME.

Open items, each also in `signoff/pending`:

- The plan's horizontal M8 straps could not be built by the grid generator
  (design review DR-16); the grid ends on M9, and its supply pins are M9
  straps.
- Register clones come from the RTL and from synthesis, not from placed
  timing; the fanout limit is met on the final netlist.
- The SRAM timing and power rest on the kit's typical-only view, so those
  figures are estimates. The sign-off DRC samples 36 of 168 windows.

## Building and testing

| Command | What it does |
|---|---|
| `make` | synthesis, then floorplan to GDS (`build/dmap/final.*`) |
| `make signoff` | the whole sign-off run on the final layout, then the own checks |
| `make ci` | the continuous-integration test: model tests, sign-off function checks (bench, coverage, mutants), the flow through placement with the early sign-off and the floorplan check, and equivalence of the placed netlist against the RTL |
| `make bench` | all testbench runs in four-state simulation |
| `make model` | regenerates the test cases from the reference model |
| `make equiv` | equivalence of the synthesized netlist against the RTL |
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
| `doc/` | specification, interface description, design review |
| `rtl/` | Verilog, one module per file |
| `models/` | simulation models of the SRAM and of the library cells used in the RTL |
| `model/`, `tests/` | bit-exact reference model and the test cases it generates |
| `tb/` | self-checking testbench and the benches of the own checks |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout scripts by stage and their make rules |
| `scripts/` | floorplan check and the own sign-off checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, sign-off figures and run records |
