==================================
Run 05: sign-off on the final layout
==================================

The layout of commit 344c0d0 (netlist of 41,944 cells with register copies,
port buffers, gated scan outputs, four-column grid stacks, the library-cell
reset select, the stage-balance recovery and the slew repair of held nets)
was judged by a whole sign-off run with ``--record``. It gave the verdict
below, and the project's own checks passed on the same layout.

::

    PASS  slack        42 of 42 items passed
          note: paths that touch fakeregfile_128x64 are estimates: the
          timing views are typical only
    PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 168 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dmap: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The main figures are listed below.

=============================== ===================
Figure                          Value
=============================== ===================
setup slack, func, SS           +27.9 ps
hold slack, func, FF            +9.7 ps
hold slack, func, SS            +36.7 ps
setup slack, shift, SS          +7,707 ps
placed cells                    52,404
synthesized cells               41,944
cell area                       7,521 um2
die                             137.376 x 114.480 um
core                            130.356 x 110.160 um
utilization (final)             62.7%
static IR drop                  2.76% (19.3 mV)
power (workload, TT)            61.6 mW, of it 35.3 mW in the SRAMs
clock skew, clk                 22.0 ps
port registers from the mean    11.0 ps
lane throughput                 1,062.7 MBd
latency                         139 cycles
line and branch coverage        100.0%, 99.4%
mutants caught                  30 of 30, 16 of 20 control
=============================== ===================

The own checks (``make checks``) gave these figures on the same layout:

::

    stage        edge    lane 0 ps (regs)  lane 1 ps (regs)
    product      t+135        28.6 ( 464)       32.8 ( 463)
    metric       t+136        31.5 ( 896)       32.4 ( 896)
    minimum      t+137        29.3 ( 672)       30.2 ( 672)
    difference   t+138        32.4 ( 348)       32.2 ( 348)
    output       t+139        57.1 (  73)       57.5 (  72)
    balance: PASS stage slacks within 29.0 ps, band 50 ps
    fanout: PASS worst register drives 23 sinks, limit 24
    vt: PASS SLVT share 20.96%, limit 28%
    scan: PASS 16 chains, 8401 flops, 811 shifts, each as recorded
    clocks: PASS SS port registers within 30.0 ps of the mean arrival
    utilization: PASS start 57.26% (target 56%, 55% to 58%), final 62.15%
    xstate netlist: PASS every control output known after each reset

Not judged or estimated: the SRAM timing and power rest on a typical-only
view, so those figures are estimates. The kit has no antenna rules. The DRC
deck ran on 36 of 168 windows, as sign-off samples a die of this size, and
15,775 markers of 14 rules that stock blocks also break were not judged.
Flat timing across a hierarchy does not apply to a single level.

The run was repeated as run 7 on commit 41e782f, after the bench gained the
control-reset trials of the lookup run and the views target was added. The
layout rebuilt bit for bit (same DEF digest), and run 7 gave the same
figures and ``SIGNOFF PASS``. A run 6 between them was stopped, because the
bench file changed under it and its mutant run read the partial edit.

Commit 12b3528 only moved the extraction read-back into a shared procedure
and folded the two view rules into one. The layout was rebuilt from
scratch on it and gave the same final DEF digest (a9a50d91...), so run 7
stands for it; CI passed on it from a clean clone.
