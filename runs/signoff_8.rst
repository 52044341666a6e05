Sign-off of the 1.5 GHz grade
=============================

``signoff run signoff/mle_fast.toml --record`` on the grade's layout of ``runs/fast_3.rst``
(commit 6b4b8b4 with the grade's settings file as 6712aa9 commits it), eight jobs, in 44 min 30 s:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 82 s
            note: the design has 89441 of the 180000 cells planned
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  bench        14 of 14 items passed, 351 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          6 of 6 items passed, 405 s
    PASS  electrical   13 of 13 items passed, 412 s
    PASS  slack        42 of 42 items passed, 424 s
    PASS  frozen       3 of 3 items passed, 436 s
    PASS  lvs          7 of 7 items passed, 597 s
    PASS  clocks       16 of 16 items passed, 1208 s
    PASS  power        4 of 4 items passed, 1816 s
    PASS  routing      5 of 5 items passed, 1996 s
    PASS  ir           2 of 2 items passed, 2104 s
    PASS  gatesim      20 of 20 items passed, 2249 s
    PASS  drc          3 of 3 items passed, 2544 s
    PASS  mutants      2 of 2 items passed, 2657 s
    figures: bench_step_cycles=49248 bench_lanes=3 synth_cells=89765 die_area_um2=61860
      core_area_um2=61860 cell_area_um2=16301 wire_length_um=1.4657e+06 power_mw=152.69
      period_ns=0.666 setup_slack_ns=0.012213 hold_slack_ns=0.007137 timed_endpoints=92644
    SIGNOFF PASS mle_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(Lines of the log; the other checks, placement, structure, grid, macros, crossings, design,
parasitics, corners, coverage, constrained, exceptions, sdc and goals, passed as well.)

The run wrote the grade's 16 figures to runs/signoff.csv, so its ``record`` check had nothing to
compare; later runs are held to them. The lock check passed, with ``signoff/mle_fast.limits.toml``
equal to the lock's copy.

=====================================  ==================  ==================  ==================
Figure                                 SS                  TT                  FF
=====================================  ==================  ==================  ==================
setup WNS, func                        +12.2 ps            +139.3 ps           +174.2 ps
setup WNS, shift                       +3.56 ns            +3.66 ns            +3.72 ns
hold WNS, func and shift               +22.0 ps            +15.0 ps            +7.1 ps
``clk`` mean latency                   296.1 ps            214.4 ps            169.7 ps
port-register skew (``clk``)           10.6 ps             9.3 ps              7.8 ps
=====================================  ==================  ==================  ==================

======================================  ==========================================================
Figure                                  Value
======================================  ==========================================================
worst slew                              278.5 ps at SS (limit 320); no pin over at any corner
clock slew                              46.4 ps (limit 60)
power at the workload (TT, 666 ps)      152.7 mW (release 1.1: 145.2 mW at 709 ps)
static drop                             2.42% on VDD, 1.66% on VSS (limit 3%)
frozen against release 1.1              pins, pin order and outline: 0 changes each
cells, synthesized / placed area        89,765 / 16,300.5 um2 of standard cells
wire length                             1,465,670 um
lines / branches covered                99.8% / 99.7%
mutants, all modules / control          26 of 30, 17 of 20 (the survivors of release 1.1)
routing, LVS, rule decks                pass; no short, open or rule-deck violation outside the
                                        stock classes
gate-level simulation                   the bench passes on the synthesized and the final netlist
                                        at 666 ps, from three random starts and from all ones
======================================  ==========================================================

The bench's ten runs took 50 s together at 666 ps, over the 40 s that the sign-off suggests for
its gate-level and mutant runs; the bench is locked for the grade and was not changed, and both
checks passed.
