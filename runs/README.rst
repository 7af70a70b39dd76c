=========
DMAP runs
=========

1 Run table
===========

Each row is one run of the flow or of sign-off, newest last. Slack is the
worst setup slack at SS and the worst hold slack at FF, from the flow's
own timing unless the row is a sign-off run. Overflow is that of global
routing, DRC the router's markers (or the sign-off deck's where stated),
and area the standard-cell area.

===== ======= ================ ========= ======= ========= ======== ======== ============ ==========================
Run   Commit  Stage reached    WNS (ps)  TNS     Hold (ps) Overflow DRC      Area (um2)   Note
===== ======= ================ ========= ======= ========= ======== ======== ============ ==========================
01a   9283a6c synthesis        not timed \-      \-        \-       \-       7,419        RVT free, 42,620 cells
01b   9283a6c synthesis        +32.3     0       \-        \-       \-       7,203        LVT and SLVT, 40,803 cells
02a   0c5bf62 clock tree       -447      \-      -577      \-       \-       \-           hand trunk, one buffer
02b   0c5bf62 routed           +9.3      0       +8.9      0        0        8,584        tree from the pin
03a   402ced4 routed           \-        \-      \-        0        471      \-           accumulator pin strip
03b   402ced4 final            +8.5      0       +8.6      0        0        8,582        column moved by sites
S1    1718731 sign-off         +20.0     0       +8.5      \-       694 deck 7,096        FAIL: drc, electrical
S2    d434097 sign-off         +23.1     0       +12.3     \-       0 deck   7,323        FAIL: crossings
S3    d434097 sign-off         \-        \-      \-        \-       \-       \-           test_mode direct: crossings still FAIL; stopped
S4    0303d23 sign-off         +27.9     0       +9.8      \-       0 deck   7,521        FAIL: electrical (slew)
05    344c0d0 final            +19.2     0       +12.3     0        0        7,521        scan enable slew repaired
S5    344c0d0 sign-off         +27.9     0       +9.7      \-       0 deck   7,521        SIGNOFF PASS
S6    41e782f sign-off         \-        \-      \-        \-       \-       \-           stopped: bench edited during run
S7    41e782f sign-off         +27.9     0       +9.7      \-       0 deck   7,521        SIGNOFF PASS, same layout
06    41e782f paths            +27.9     \-      +9.7      \-       \-       7,521        worst path by class, S7 layout
07c2  f8fe136 final            +12.6     0       +11.1     0        0 deck   \-           M8 straps; IR 2.995%
08    a548afb final            +20.2     0       +9.0      0        0        8,732        first cloning trial
S8    7f481e3 sign-off         +26.1     0       +8.4      \-       0 deck   7,277        SIGNOFF PASS; own fanout FAIL (26)
S9    64726e6 sign-off         +17.6     0       +9.6      \-       0 deck   7,166        SIGNOFF PASS; own checks pass
G1    41e782f mutants          \-        \-      \-        \-       \-       \-           gating bench: 30/30, 20/20
D1    64726e6 drc draws        \-        \-      \-        \-       0 deck   \-           62 seeds: 160 of 168 windows
R1    4bb6c8b sign-off         +17.6     0       +9.6      \-       0 deck   7,166        release run: SIGNOFF PASS
C1    086a0a6 sign-off         +17.6     0       +9.6      \-       0 deck   7,166        clean make signoff: PASS
E1    \-      ECO routed       -73.2     \-      -110.6    0        0        \-           reset loads on the start tree
E2    \-      ECO routed       -28.6     \-      +8.6      0        0        \-           count carry path
E3    c2564db ECO routed       +11.4     0       +8.6      0        0        \-           count flops 117 ps late
E4    \-      ECO routed       -0.9      \-      +8.6      0        0        \-           repair on estimates
E5    394780c ECO routed       +14.2     0       +8.6      0        0        7,280        early leaves
E6    f8d3d49 ECO routed       +13.6     0       +8.6      0        0        7,278        release 1.1 layout
P1    c2564db sign-off part    +17.9     0       +9.6      \-       \-       7,286        E3; FAIL structure, frozen (unmatched allow, except)
P2    394780c sign-off part    +19.9     0       +8.9      \-       \-       7,280        E5; logic, timing, layout: 20 passed
D2a   394780c drc draws        \-        \-      \-        \-       0 deck   \-           6 seeds on E5, superseded, not counted
P3    f8d3d49 sign-off part    +20.1     0       +9.6      \-       \-       7,278        E6; timing, layout: 14 passed
S10   f8d3d49 sign-off         +20.1     0       +9.6      \-       0 deck   7,278        SIGNOFF PASS, release 1.1
C10   f8d3d49 own checks       \-        \-      \-        \-       \-       \-           all 8 pass on the S10 layout
D2    f8d3d49 drc draws        \-        \-      \-        \-       0 deck   \-           24 seeds: 148 of 168 windows
R2    525e51e sign-off         +20.1     0       +9.6      \-       0 deck   7,278        release run: SIGNOFF PASS (31)
C2a   459e752 sign-off         \-        \-      \-        \-       \-       \-           clean make signoff: FAIL, no 1.1 synthesis
C2    557f2ca sign-off         +20.1     0       +9.6      \-       0 deck   7,278        clean make signoff: PASS, same bytes
CI1   525e51e CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone: pass, 21 min
CI2   454f250 CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone: pass, 20 min
CI3   c6f2fa6 CI steps         \-        \-      \-        \-       \-       \-           each step of make ci timed: 1,169 s in all
V1    \-      ECO routed       \-        \-      \-        \-       0        \-           metal only, full signal stack: 17 nets
V2    \-      ECO routed       \-        \-      \-        \-       21,790   \-           detailed route held to M4; stopped
V3    \-      ECO routed       \-        \-      \-        \-       0        \-           guides held to M4: not followed
V4    664a876 ECO routed       \-        \-      \-        \-       0        7,278        release 1.2 layout, every cell kept
P4    664a876 sign-off part    +20.1     0       +9.6      \-       \-       7,278        V4; logic, timing, layout: 20 passed
F1    6c8efe6 function         \-        \-      \-        \-       \-       \-           bench, coverage; main and clip draws 30/30, 20/20
M1    6c8efe6 mutants          \-        \-      \-        \-       \-       \-           VERSION draw: keep list wrong, survivors 2, 25
C11a  664a876 own checks       \-        \-      \-        \-       \-       \-           3 FAIL on 1.1 parasitics; all 8 pass on P4's
D3    664a876 drc draws        \-        \-      \-        \-       0 deck   \-           40 named seeds: 151 of 168 windows
S11a  fb60867 sign-off         \-        \-      \-        \-       \-       \-           FAIL design: 13 bench runs; stopped
S11   42aeca9 sign-off         +20.1     0       +9.6      \-       0 deck   7,278        SIGNOFF PASS, release 1.2
C11   42aeca9 own checks       \-        \-      \-        \-       \-       \-           all 8 pass on the S11 layout
CI4a  7a4103f CI               \-        \-      \-        \-       \-       \-           FAIL: two groups wrote the sources at once
CI4b  5ee2dcb CI               \-        \-      \-        \-       \-       \-           void: CI4a still ran in the same folder
CI4   5ee2dcb CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone: pass, 768 s
CI5   0a43f4c CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone: pass, 653 s
C3a   42aeca9 sign-off         \-        \-      \-        \-       \-       \-           clean make signoff: digests pass; stopped at sign-off
C3    0a43f4c sign-off         +20.1     0       +9.6      \-       0 deck   7,278        clean make signoff: PASS, same bytes
M2    ef88401 mutants          \-        \-      \-        \-       \-       \-           clip draw, seed 1: 30/30, 20/20
R3    1b7157f sign-off         +20.1     0       +9.6      \-       0 deck   7,278        release run: SIGNOFF PASS (31)
B1    7fb3244 bench            \-        \-      \-        \-       \-       \-           make v12-bench, four states: 16 runs pass
CI6   7b9b8c2 CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone: pass, 697 s
RB1   f86e4db sign-off part    \-        \-      \-        \-       \-       \-           release 1.2 --only rebuilt without dmap.v: 7 of 7
P5    f86e4db sign-off part    \-        \-      \-        \-       \-       \-           --only design after the shared settings split: pass
17a   3d92c00 final            +12.2     0       +10.5     0        0        8,776        compact, first layout, 69% design area
E5    12451bb early            \-        \-      \-        \-       \-       \-           compact --early on 17a placement: pass
T1    12451bb final            +19.0     0       +9.8      0        0        8,796        trial of clone margin 8 from 17a's global placement
S12   3d92c00 sign-off         +17.4     0       +6.9      \-       0 deck   7,294        SIGNOFF PASS, compact 17a
C12a  3d92c00 own checks       \-        \-      \-        \-       \-       \-           fanout FAIL (25 sinks); 7 pass
17b   e42e5fd final            +19.0     0       +9.8      0        0        8,796        compact, registers split from 16 sinks
S13a  e42e5fd sign-off         \-        \-      \-        \-       \-       \-           disk full: rtl ERROR, gatesim FAIL
S13   e42e5fd sign-off         +29.0     0       +9.9      \-       0 deck   7,314        SIGNOFF PASS, compact 17b
C12   e42e5fd own checks       \-        \-      \-        \-       \-       \-           all 8 pass on the S13 layout
R4    2970850 sign-off         +29.0     0       +9.9      \-       0 deck   7,314        release run, compact: SIGNOFF PASS (30)
CI7a  9f34361 CI               \-        \-      \-        \-       \-       \-           stopped after a minute to add step times
CI7   08e4d7c CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, loaded: pass, 905 s
C4    08e4d7c sign-off         +29.0     0       +9.9      \-       0 deck   7,314        clean make signoff, both designs: PASS, 4,850 s
CI8   9e5bcc3 CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, after the review mend: pass, 816 s
D4    e42e5fd drc draws        \-        \-      \-        \-       0 deck   \-           60 named seeds: 140 of 143 windows, 48 of 51 pin windows
SG1   1e09ba1 bench            \-        \-      \-        \-       \-       \-           release 1.2 bench at 842 ps: lookup FAIL on its guard
SG2   1e09ba1 bench            \-        \-      \-        \-       \-       \-           speed grade bench: 16 of 16 at 842 ps; all runs at 941 and 842 ps
SG3   1e09ba1 bench            \-        \-      \-        \-       \-       \-           both time-out mutants fail lookup at 941 and 842 ps
SG4   cafa2db bench            \-        \-      \-        \-       \-       \-           control edge bench: 20 runs and 220-run sweep pass, 12 faults fail
SG5   d174e2f bench            \-        \-      \-        \-       \-       \-           scale unit and LLR dimension benches pass, 12 faults fail
SG6   4d6fdd2 placed           -19.1     \-      -10.4     \-       \-       8,406        842 ps baseline, 58 failing, ideal clocks; early pass
SG7   4d6fdd2 final            +15.5     0       \-        0        0        8,884        842 ps baseline routed, 4 edges over adjusted capacity
S14s  4d6fdd2 sign-off part    +21.7     0       +9.7      \-       \-       7,480        slack, clocks, electrical at 842 ps: pass
S14p  4d6fdd2 sign-off part    \-        \-      \-        \-       0 deck   7,480        layout groups: 15 pass, 66.83 mW, IR 1.98% / 2.49%
SG8   4d6fdd2 timing           -78.9     \-      +9.6      \-       \-       \-           release 1.2 layout at 842 ps: 2,424 failing endpoints
SF1   1e09ba1 sign-off part    \-        \-      \-        \-       \-       \-           speed grade function at 842 ps: design, bench, coverage, mutants pass
CI9   d3343df CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, speed grade function and layout steps: pass, 974 s
SG4b  5a1a7ae bench            \-        \-      \-        \-       \-       \-           control edge bench, second writes: 20 runs and sweep pass, 17 faults fail
SF2   849a35b sign-off part    \-        \-      \-        \-       \-       \-           speed grade function at 842 ps, final benches: all four groups pass
C5    dbed4e1 sign-off         +29.0     0       +9.9      \-       0 deck   7,314        clean make signoff, 1.2 and 1.2c: PASS, all digests, 5,081 s
CI10  d5bdbc9 CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, final benches, edge sweep in the layout group: pass, 902 s
S15   e3aaf57 sign-off         +21.7     0       +9.7      \-       0 deck   7,480        whole run on the 842 ps baseline: 28 passed, record FAIL (no row yet)
SG9   d174e2f sign-off part    \-        \-      \-        \-       \-       \-           trial configs with unit benches: bench, coverage pass; mutants seed 1 30/30, seed 2 28/30
SG10  cafa2db sign-off part    \-        \-      \-        \-       \-       \-           trial configs with edge bench: bench, coverage pass; mutants 30/30, 20/20
CI11  a2e4ec0 CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, after the review mend: pass, 1,132 s
S16   199f7ef sign-off         +21.7     0       +9.7      \-       0 deck   7,480        whole run with --record, release 1.2f: SIGNOFF PASS, 29 passed
C13   199f7ef own checks       \-        \-      \-        \-       \-       \-           make fast-checks on S16 parasitics: all 8 pass; make fast-equiv EQUIVALENT
SG11  f4f2350 sign-off part    \-        \-      \-        \-       \-       \-           LLR port bench trials: seed 2 from 28/30 to 30/30, seed 1 30/30 and 20/20
SG12  f4f2350 sign-off part    \-        \-      \-        \-       \-       \-           gating case bench trials: bench, coverage pass; mutants 30/30, 20/20
CI12  46a1a7a CI               \-        \-      \-        \-       \-       \-           .ci/run, two function runs at 4 and 6 jobs: FAIL floorplan self-test, 1,208 s
CI13  0f871a0 CI               \-        \-      \-        \-       \-       \-           .ci/run, one function run at 8 jobs: pass, 1,454 s
CI14  b783569 CI               \-        \-      \-        \-       \-       \-           .ci/run, two function runs at 8 and 7 jobs: pass, 1,028 s
D5    199f7ef drc draws        \-        \-      \-        \-       0 deck   \-           15 named seeds: 149 of 168 windows, 41 of 54 pin windows
C6    85e4c56 sign-off         +21.7     0       +9.7      \-       0 deck   7,480        clean make signoff, 1.2, 1.2c, 1.2f: PASS, all digests, 8,373 s
R5    ec4f90c sign-off         +21.7     0       +9.7      \-       0 deck   7,480        release run, --release, release 1.2f: SIGNOFF PASS, 30 passed
CI15  1598942 CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, two function runs at 8 and 7 jobs: pass, 813 s
CI16  1598942 CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, same settings: pass, 761 s
L1    3ce3bf1 final            +6.7      0       +9.2      0        0        8,799        low-power grade, own clock tree stage, first layout
P6    3ce3bf1 sign-off part    +16.1     0       +8.5      \-       \-       \-           slack, clocks, electrical, power, IR on L1: pass, 49.69 mW
S17   e4fa03d sign-off         +16.1     0       +8.5      \-       0 deck   7,312        whole run with --record, release 1.2p: SIGNOFF PASS, 29 passed
C14   ba8f85a own checks       \-        \-      \-        \-       \-       \-           make low-power-checks on S17: timing model FAIL 9.3 ps, then all 8 pass with views from sign-off's extraction (1.1 ps)
B2    98aa036 bench            \-        \-      \-        \-       \-       \-           SRAM clock bench 7 runs on RTL and netlist, 4 faults fail; request fall bench 30 trials, 2 faults fail
PR1   aab3dfa proof            \-        \-      \-        \-       \-       \-           compare mutants: equivalent on the unit with stated assumptions, undecided on dmap
TM1   47af6d4 own checks       \-        \-      \-        \-       \-       \-           timing model check on release 1.2f names the arc: cfg_rdata[27], 7.1 ps
SG13  98aa036 sign-off part    \-        \-      \-        \-       \-       \-           low-power grade --only design,bench with the bench patch: pass (the design's bench only)
SG14  98aa036 sign-off part    \-        \-      \-        \-       \-       \-           low-power grade --only coverage: every run of every extra bench passes, 100.0% and 99.4%
P7    ba8f85a sign-off part    \-        \-      \-        \-       \-       \-           low-power grade --only parasitics, the extraction that the views are written from: pass
CI17  f8ed175 CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, low-power grade in CI: pass, 837 s
CI18  87b04d7 CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, same settings: pass, 733 s
R6    91e7d9e sign-off         +16.1     0       +8.5      \-       0 deck   7,312        release run, --release, release 1.2p: SIGNOFF PASS, 30 passed
D6    4e4ebf0 drc draws        \-        \-      \-        \-       0 deck   \-           release 1.2f, 8 more seeds (23 in all): 160 of 168 windows, 49 of 54 pin windows
D7    4e4ebf0 drc draws        \-        \-      \-        \-       0 deck   \-           release 1.2p, seeds 601 to 609: 135 of 168 windows, 36 of 54 pin windows
C7    4e4ebf0 sign-off         +16.1     0       +8.5      \-       0 deck   7,312        clean make signoff, 1.2, 1.2c, 1.2f, 1.2p: PASS, all digests, 9,822 s
CI19  4acbb2c CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, after the records: pass, 647 s
SG15  4dc1c17 sign-off part    \-        \-      \-        \-       \-       \-           first control port mend, uncommitted: design pass, bench FAIL (xreset, 15 errors)
SG16  812d3fe sign-off part    \-        \-      \-        \-       \-       \-           release 1.2.1 RTL, design and bench: pass, 16 of 16
B3    4164fff bench            \-        \-      \-        \-       \-       \-           port reset bench: 3 runs pass; all fail without the mend; its fault fails
RC1   8155967 own checks       \-        \-      \-        \-       \-       \-           reset cone check of the 1.2.1 and 1.2.1p RTL: pass, 64 s; self-test fails as it must
L2    bea32ed final            +27.4     0       +9.7      \-       0        8,918        release 1.2.1, new layout in the release 1.0 outline
L3    bea32ed final            +14.0     0       +13.0     \-       0        8,839        release 1.2.1c, compact outline
L4    bea32ed final            +15.5     0       +11.7     \-       0        8,962        release 1.2.1f, 842 ps
L5    bea32ed final            +18.4     0       +9.9      \-       0        8,825        release 1.2.1p, gated SRAM port clocks
S18   f1ea850 sign-off         +36.6     0       -12.9     \-       0 deck   7,431        release 1.2.1 with --record: FAIL slack (shift hold at port_again), 28 passed
P8    bea32ed sign-off part    \-        \-      \-        \-       \-       \-           release 1.2.1p --only parasitics, the extraction its views are written from
S19   8155967 sign-off         +23.7     0       +12.5     \-       0 deck   7,357        release 1.2.1c with --record: SIGNOFF PASS, 29 passed
C16   8155967 own checks       \-        \-      \-        \-       \-       \-           make compact-checks on S19: all 8 pass; timing models 7.6 ps; make compact-equiv EQUIVALENT
P9    fdd8979 sign-off part    \-        \-      \-        \-       \-       \-           release 1.2.1 --only parasitics for its views
P10   e21ec35 sign-off part    \-        \-      \-        \-       \-       \-           release 1.2.1f --only parasitics for its views
S18b  4164fff sign-off         +36.6     0       +9.4      \-       0 deck   7,431        release 1.2.1 with --record: SIGNOFF PASS, 29 passed, 3,104 s
C15   4164fff own checks       \-        \-      \-        \-       \-       \-           make main-checks on S18b: all 8 pass, timing models 0.8 ps (10.3 ps before the views moved to sign-off's extraction); make main-equiv EQUIVALENT
D8    030d060 drc draws        \-        \-      \-        \-       0 deck   \-           release 1.2.1, seeds 701 to 704: 108 of 168 windows, 28 of 54 pin windows with the record draw
S20   030d060 sign-off         +24.4     0       +10.9     \-       0 deck   7,475        release 1.2.1f with --record: FAIL rtl (85 clones unpartnered, 342 points undecided), 28 passed; its end ran beside CI20
C17   030d060 own checks       \-        \-      \-        \-       \-       \-           make fast-checks on S20: all 8 pass, timing models 0.8 ps; make fast-equiv EQUIVALENT
CI20  f6fac82 CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone: FAIL, a gating case fault patch no longer applied; stopped
C18   ec5699e own checks       \-        \-      \-        \-       \-       \-           make low-power-checks on S21's parasitics, low-power-gate-checks, low-power-equiv: all pass
P11   ec5699e sign-off part    \-        \-      \-        \-       \-       \-           release 1.2.1f --only rtl, alone: FAIL the same way as S20 (85 clones unpartnered), 2,105 s
S21   ec5699e sign-off         +25.4     0       +8.8      \-       0 deck   7,338        release 1.2.1p with --record: SIGNOFF PASS, 29 passed, 49.81 mW
CI21  918811d CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, empty HOME: pass, 1,036 s, beside the end of S21
CI22  b051926 CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, empty HOME, after the review mends: pass, 1,007 s
P12   e2b5e5f sign-off part    \-        \-      \-        \-       \-       \-           1.2.1f --only rtl, S20 layout with the clone of difference_sum[18] merged back: PASS, 659 s
P13   e2b5e5f sign-off part    \-        \-      \-        \-       \-       \-           1.2.1f --only rtl, all 85 clones merged back by a scratch script: FAIL 67 registers; not used
P14   e2b5e5f sign-off part    \-        \-      \-        \-       \-       \-           1.2.1f --only rtl, S20 netlist after scan, before cloning: PASS, 612 s
P15   e2b5e5f sign-off part    \-        \-      \-        \-       \-       \-           1.2.1f --only rtl, S20 netlist after cloning, before repair: PASS, 700 s
B4    1857257 bench            \-        \-      \-        \-       \-       \-           port reset bench faults: 3 of 3 fail the bench, ack_recovery by the preload run
L6    1857257 final            +14.8     0       +11.6     \-       0        \-           release 1.2.1f, difference_sum[18] whole, uncommitted settings; 84 clones
P16   1857257 sign-off part    \-        \-      \-        \-       \-       \-           1.2.1f --only rtl on L6: PASS, 1,088 s; own fanout FAIL (27 sinks)
L7    1857257 final            \-        \-      \-        \-       \-       \-           1.2.1, 1.2.1c, 1.2.1p from the cloning stage with the new cloning script: GDS, SPEF and netlist equal to their digests
L8    e29e55e final            +22.3     0       +12.9     \-       0        9,031        release 1.2.1f, clones from 16 sinks, difference_sum[18] whole: 213 clones
P17   e29e55e sign-off part    \-        \-      \-        \-       \-       \-           1.2.1f --only rtl on L8: PASS, 973 s
C19   e29e55e own checks       \-        \-      \-        \-       \-       \-           make fast-checks on sign-off's extraction of L8: all 8 pass, fanout 22, timing models 0.4 ps; make fast-equiv EQUIVALENT; floorplan check 58.66%
S22   e29e55e sign-off         +28.0     0       +12.3     \-       0 deck   7,544        release 1.2.1f with --record: SIGNOFF PASS, 29 passed, 3,315 s
CB1   e29e55e clean rebuild    \-        \-      \-        \-       \-       \-           clean clone, make: four grades to GDS and views in 2,288 s; all digest checks pass, 28 view files equal
D9    e29e55e drc draws        \-        \-      \-        \-       0 deck   \-           1.2.1 seeds 705 to 712 (143 of 168, 44 of 54 pin windows), 1.2.1f 501 to 506 (122, 27), 1.2.1p 601 to 605 (114, 28)
R7    6ee173e sign-off         +36.6     0       +9.4      \-       0 deck   7,431        release run, --release, release 1.2.1: SIGNOFF PASS, 30 passed; control mutants 14 of 20, at the bar
R8    6ee173e sign-off         +28.0     0       +12.3     \-       0 deck   7,544        release run, --release, release 1.2.1f: SIGNOFF PASS, 30 passed; control mutants 14 of 20, at the bar
CI23  b333dbc CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, empty HOME, with the new port reset fault: pass, 1,103 s
CI24  775023e CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, empty HOME, after the reset wording of the interface and integration notes: pass, 906 s
CI25  858e7fc CI               \-        \-      \-        \-       \-       \-           .ci/run, clean clone, empty HOME, on the closing commit of the docs: pass, 925 s
===== ======= ================ ========= ======= ========= ======== ======== ============ ==========================

The sign-off figures of the newest recorded run of each design (``dmap``,
``dmap_compact``, ``dmap_fast`` and ``dmap_low_power``) are in ``signoff.csv``, which sign-off
compares against within 2%. Flow rows give the design area with the
macros, sign-off rows the standard-cell area.

2 Records
=========

The records below describe the runs that decided something.

======================== ==================================================
Record                   Subject
======================== ==================================================
01_first_synthesis.rst   size, lane count, register copies
02_first_layout.rst      clock tree structure, routing capacity
03_accumulator_pins.rst  SRAM pin access
04_first_signoff.rst     grid stacks, port buffers, reset select, slew
05_signoff.rst           the run on the final layout
06_worst_paths.rst       worst setup and hold path of each class
07_grid_m8.rst           M8 straps and the east VDD strap
08_cloning.rst           register cloning from placed timing
09_drc_coverage.rst      further DRC draws on the closing layout
10_release.rst           release run and clean rebuild
11_clock_gating.rst      clock-gating mutants and the gating bench
12_clip_eco.rst          clip-count ECO on the release 1.0 layout
13_drc_eco.rst           DRC draws on the release 1.1 layout
14_release_1_1.rst       release run and clean rebuild of release 1.1
15_version_eco.rst       metal-only VERSION ECO on the release 1.1 layout
16_release_1_2.rst       sign-off, DRC draws, mutant draws and CI of release 1.2
17_compact.rst           compact outline: layouts, sign-off, DRC windows, CI
18_speed_grade.rst       speed grade bench at 842 ps, new benches, baseline, plan
19_release_1_2f.rst      release 1.2f: sign-off, own checks, views, DRC windows, benches, CI
20_release_1_2p.rst      release 1.2p: gated SRAM clocks, sign-off, own checks, views, benches, proofs, DRC windows, CI
21_release_1_2_1.rst     release 1.2.1: control port mend, new layouts of the four grades, sign-off, own checks, views, CI
22_release_1_2_1f.rst    release 1.2.1f: the clone that the rtl check lost, new layout, sign-off, port reset fault, DRC draws
======================== ==================================================
