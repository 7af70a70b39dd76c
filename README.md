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
measurement. Figures marked S9 come from the whole sign-off run 9 on commit
64726e6; figures marked C9 come from the project's own checks (`make checks`)
on the same layout, and D1 from the further draws of the DRC deck on it
(run record 09). Run records are in `runs/`.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | +17.6 ps (func), +7.67 ns (shift) | S9 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.6 ps (FF), +21.8 ps (SS) | S9 | met |
| Port budgets: sym 420 ps, llr 380 ps, cfg 2 ns | sdc check | pass | S9 | met |
| Lane throughput | >= 1,062.5 MBd | 1,062.7 MBd | S9 | met |
| Latency, fixed | <= 148 cycles | 139, constant in every run | S9, bench | met |
| Static IR drop per rail, 1.2 mW per SRAM | <= 3% | 2.35% (16.4 mV) | S9 | met |
| Signals on M1 to M7, grid on M8 and M9 | routing and grid checks | pass; M8 straps over the rails, M9 strap pairs | S9 | met |
| Frozen outline | die <= 15,727 um2 | 137.376 x 114.480 um (15,727 um2) | S9 | met |
| Size | about 50,000 cells | 48,602 placed, 40,983 synthesized | S9 | met |
| Outline 1.2:1, 56% at the start | 56% | 56.0% at floorplan, 56.5% placed start | C9 | met |
| SLVT share | <= 28% of cells | 18.6% | C9 | met |
| Register fanout after cloning from placed timing | <= 24 sinks | worst 24 (70 clones of 38 registers) | C9 | met |
| LLR-lane stage balance at SS | band <= 50 ps | 32.9 ps | C9 | met |
| Port registers against mean clock arrival | within 30 ps | within 30 ps at SS and FF | C9 | met |
| Scan: 16 chains shift | flush of every chain | 16 chains, 8,170 flops, as recorded | C9 | met |
| No control output unknown after a reset | four-state run | pass on RTL and final netlist | C9 | met |
| Hand-off timing model against flat timing | within 8 ps | pass at SS and FF | C9 | met |
| DRC and LVS | no marker beyond stock | 0 judged markers; DRC on 160 of 168 windows over 63 draws | S9, D1 | met on the windows checked |
| Equivalence, netlist against RTL | proved | EQUIVALENT (synthesized, and placed with clones) | make ci-equiv in CI on 91d05a0; S9 equiv, rtl | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100.0% and 99.4%; 30/30 and 20/20 (16/20 by the design's own bench) | S9 | met |

## Status

DMAP is signed off on the closing layout: the whole sign-off run S9 on
commit 64726e6 ended in `SIGNOFF PASS` (29 checks passed; frozen, antenna,
levels, faults and record not applicable), and every own check passed on
the same layout (C9). The RTL is frozen at commit 41e782f and the outline at
137.376 x 114.480 um. Since then the layout gained M8 straps and an east VDD
strap, registers are cloned by sink location after global placement instead
of in synthesis, and the hand-off views are committed in `views/`. The
layout picture is of this layout.

Open items and estimates, each also a project row in `signoff/pending`:

- The SRAM timing and power rest on the kit's typical-only view, so those
  figures are estimates, and the GDS holds the SRAM as an empty cell that
  the integrator fills.
- Over 63 draws the DRC deck checked 160 of the die's 168 windows with no
  judged marker; eight windows over the SRAMs and on the die edge were never
  drawn (run record 09).
- The design's own bench catches 16 of the 20 control mutants; the other
  four are clock-gating faults that only the white-box clock gating bench
  sees, and extra benches do not count at a release. That bench does not
  check the held-bin and bin-carry load edges, the register-file gates on
  writes or the port gate.

## Release 1.0

Release 1.0 is the layout of commit 64726e6, signed off by run S9. The
sign-off run with the release bars (`signoff run signoff/dmap.toml
--release`), made on commit 4bb6c8b, whose later changes touch only the
floorplan check and documents, ended in `SIGNOFF PASS` (30 passed) with the
figures of the table above. `make signoff` in a new clone with an empty
`build/` rebuilt the same layout byte for byte and passed sign-off and all
own checks (run record 10). CI (`make ci` through `.ci/run`) passed on
commit 4bb6c8b from a clean clone with an empty HOME.

The hand-off views are in `views/`: the abstract `dmap.lef`, the timing
models `dmap_ss.lib` and `dmap_ff.lib`, the netlist `dmap.v`, the
constraints `dmap_func.sdc` and `dmap_shift.sdc`, and the GDS
`dmap.gds.gz`. The SPEF is not committed (over 10 MB compressed); its
SHA-256 and that of the GDS are in `views/SHA256SUMS`. `make` followed by
`make views` rebuilds them, and `make views-commit` copies them into
`views/`; sign-off's rebuilt check holds the committed ones equal to the
built ones. `views/README.rst` describes each view, and
`doc/integration.rst` gives the integration notes.

Still open at the release: the SRAM figures are estimates from the
typical-only view, the GDS holds the SRAM as an empty cell, and eight of
the 168 DRC windows were never drawn (run record 09). At a release the clock
gating bench does not count, so four clock-gating mutants survive the
design's own bench (16 of 20 control mutants, bar 14). Not run: a rebuild at
another thread count, and LVS beyond sign-off's metal trace (the kit has no
LVS deck).

## Building and testing

| Command | What it does |
|---|---|
| `make` | synthesis, then floorplan to GDS (`build/dmap/final.*`) |
| `make signoff` | the whole sign-off run on the final layout, then the own checks |
| `make ci` | the continuous-integration test: model tests, sign-off function checks (bench, coverage, mutants), the flow through placement with the early sign-off and the floorplan check, and equivalence of the placed netlist, with its register clones, against the RTL |
| `make bench` | all testbench runs in four-state simulation |
| `make model` | regenerates the test cases from the reference model |
| `make equiv` | equivalence of the synthesized netlist against the RTL |
| `make views`, `make views-commit` | hand-off views of the final layout, and their copy into `views/` |
| `make checks` | the project's own sign-off checks on the final layout |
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
| `doc/` | specification, interface description, design review, integration notes |
| `views/` | hand-off views of the signed-off layout |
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
