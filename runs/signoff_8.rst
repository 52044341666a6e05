Sign-off of the 1.5 GHz grade
=============================

``signoff run signoff/mle_fast.toml --record`` on the grade's layout of ``runs/fast_3.rst``
(commit 6b4b8b4), eight jobs, in 44 min 30 s:

::

    SIGNOFF PASS mle_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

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
