Sign-off of ECO 1, whole cones
==============================

The whole sign-off of ``signoff/mle_eco1.toml`` ran on the layout of ``runs/eco1_1.rst`` (release
1.0's final database with ECO 1, commit 50934c5 and the ECO stage on eight threads), in both modes
and at every corner, with ``signoff run signoff/mle_eco1.toml --record`` on eight threads in 40
minutes and 15 GB. The bench, coverage, mutants and gate-level simulation ran on the patched copy of
the RTL and testbench, and the frozen check compared the layout with release 1.0's final DEF.

::

    PASS  structure    7 of 7 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  bench        14 of 14 items passed, 281 s
    PASS  slack        42 of 42 items passed, 349 s
    PASS  frozen       6 of 6 items passed, 430 s
    PASS  rtl          6 of 6 items passed, 434 s
    PASS  lvs          7 of 7 items passed, 567 s
    PASS  clocks       16 of 16 items passed, 867 s
    PASS  power        4 of 4 items passed, 1329 s
    PASS  routing      5 of 5 items passed, 1744 s
    PASS  ir           2 of 2 items passed, 1835 s
    PASS  gatesim      20 of 20 items passed, 2069 s
    PASS  drc          3 of 3 items passed, 2298 s
    PASS  mutants      2 of 2 items passed, 2413 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mle_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines left out (lock, size, placement, grid, crossings, design, macros, parasitics, electrical,
corners, coverage, exceptions, constrained, sdc) all read PASS. The frozen check's items and
figures::

    pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes, clock_tree 0 changes
    cells_added 176 (at most 195), cells_removed 88, cells_resized 0, cells_moved 0,
    nets_rerouted 410 (at most 615)
    note: placement: frozen.except allows 88 changes; clock_tree: frozen.except allows 4 changes

=====================================  ==================  ==================
Figure                                 release 1.0         ECO 1
                                       (signoff_4)         (signoff_5)
=====================================  ==================  ==================
setup WNS, SS, func                    +28.1 ps            +28.1 ps
setup WNS, SS, shift                   +3.55 ns            +3.55 ns
hold WNS, FF                           +7.7 ps (shift),    +6.5 ps (shift),
                                       +8.2 (func)         +8.2 (func)
hold WNS, TT and SS                    +14.5, +18.4 ps     +14.5, +18.4 ps
slew pins over 320 ps, SS              0 (worst 304.6 ps)  0 (worst 304.6 ps)
load, worst                            16.1 fF at SS       16.1 fF at SS
clock pins over 60 ps, TT              0 (worst 48.2 ps)   0 (worst 48.2 ps)
port-register skew, SS / TT / FF       25.0 / 17.6 / 13.4  25.0 / 17.6 / 13.4
``clk`` insertion SS / TT / FF         264 / 199 / 163 ps  264 / 199 / 163 ps
static drop VDD / VSS                  2.26% / 1.51%       2.26% / 1.51%
power at the workload (TT)             145.2 mW            145.2 mW
shorts (LVS), router rules, rule decks 0, 0, 0             0, 0, 0
coverage, lines / branches             99.8% / 99.7%       99.8% / 99.7%
mutants, all / control                 26 of 30, 17 of 20  26 of 30, 17 of 20
bench runs                             9                   10 (clear_batches)
=====================================  ==================  ==================

Readings
--------

Every figure but one equals release 1.0's. The hold slack of shift mode at FF fell by 1.2 ps, to
+6.5 ps, on the same path as before, from ``scan_in[10]`` to the scan input of
``g_bank[2].u_bank.g_macro[2].rdata_q[77]``, which the ECO did not change. The frozen check counts
410 rerouted nets where the ECO stage deleted the wires of 297, so the router also rerouted about
110 neighbouring nets, and this scan input is one of the west edge's. It is within the sign-off's
record tolerance and met.

The mutants drawn on the patched copy differ from release 1.0's where the RTL changed. Survivors
1, 7 and 27 of the all-modules group and 90 and 99 of the control group are those of
``runs/mutants.rst`` (release 1.0's 103 is drawn as 104 here). Survivor 10 is new: bit 20 of the batch counter's next value stuck at 0 (the output of the
multiplexer that the clear adds, bit 20 of 32). The counter reaches bit 20 only after 2^20 computed
batches, about 5 x 10^10 ``clk`` cycles. No port test reaches it, as for release 1.0's
survivor 14 on ``points_count_q`` bit 18, which left the draw. The group therefore stays exactly at
its bar, as in release 1.0.

The SRAM model has a typical view only, so the figures on paths through it, and the power and drop,
are estimates, as for release 1.0.
