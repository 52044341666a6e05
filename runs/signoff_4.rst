Sign-off of the layout with the SRAM supply straps
==================================================

The whole sign-off ran at commit eebf3ae on the layout of ``runs/route_5.rst`` (the frozen RTL and
the flow of commit a039baf, built by ``make final`` on eight threads), in both modes and at every
corner, with ``signoff run signoff/mle.toml --record`` on eight threads in 32 minutes.
signoff/pending held only the flow's own overflow row, which has no check of the sign-off under it.

::

    PASS  placement    4 of 4 items passed, 45 s
    PASS  electrical   13 of 13 items passed, 261 s
    PASS  slack        42 of 42 items passed, 264 s
    PASS  lvs          7 of 7 items passed, 313 s
    PASS  clocks       16 of 16 items passed, 823 s
    PASS  power        4 of 4 items passed, 981 s
    PASS  ir           2 of 2 items passed, 1295 s
    PASS  routing      5 of 5 items passed, 1380 s
    PASS  gatesim      18 of 18 items passed, 1581 s
    PASS  drc          3 of 3 items passed, 1761 s
    PASS  mutants      2 of 2 items passed, 1895 s
    SIGNOFF PASS mle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines left out (lock, size, design, structure, grid, macros, bench, rtl, equiv, crossings,
coverage, parasitics, corners, exceptions, constrained, sdc, goals) all read PASS.

=====================================  ==================  ==================
Figure                                 signoff_3           signoff_4
=====================================  ==================  ==================
setup WNS, SS, func                    +15.3 ps            +28.1 ps
setup WNS, SS, shift                   +3.57 ns            +3.55 ns
hold WNS, FF                           +1.0 ps             +7.7 ps (shift), +8.2 (func)
hold WNS, TT and SS                    +15.2, +25.2 ps     +14.5, +18.4 ps
slew pins over 320 ps, SS              20 (worst 445 ps)   0 (worst 304.6 ps)
load, worst                                                16.1 fF of 23.0 at SS
clock pins over 60 ps, TT              0 (worst 42.8 ps)   0 (worst 48.2 ps)
port-register skew, SS / TT / FF       15.5 ps (SS)        25.0 / 17.6 / 13.4 ps
``clk`` insertion SS / TT / FF         308 / 226 / 180 ps  264 / 199 / 163 ps
``axil_clk`` insertion SS / TT / FF    308 / 227 / 179 ps  249 / 190 / 158 ps
static drop VDD / VSS                  4.63% / 2.02%       2.26% / 1.51%
power at the workload (TT)             146.2 mW            145.2 mW (SRAMs 106.6)
shorts (LVS), router rules, rule decks 0, 0, 0             0, 0, 0
placed cells                           107,260             107,518
=====================================  ==================  ==================

Readings
--------

Both misses of signoff_3 are closed by their causes. The SRAMs' current now reaches M8 through M7
straps over each macro, and the worst drop on either net is at a clock leaf buffer in the west part
of the field (60 um, 122 um), no longer at an SRAM. The enables of the copied clock gates are
repaired after the tree, and the routed ECO changed the threshold of 261 cells and sized up one
slew driver.

The rule-deck check ran on 131 of the die's 651 windows, as it does by default, and left 130,332
markers in the 16 rules that stock blocks break too. The SRAM model has a typical view only, so the
figures on paths through it, and the power and drop, are estimates. The seven surviving mutants are
those of ``runs/mutants.rst``.

From a clean checkout
---------------------

``make signoff`` then ran on a clean clone of commit eebf3ae with an empty home folder, on eight
threads: synthesis, the layout to its GDS, the whole sign-off, the views and the project's checks,
in 51 minutes, its largest single process taking 13.6 GB. The sign-off ended SIGNOFF
PASS, its ``record`` check found all 18 recorded figures equal to runs/signoff.csv, and all 95
figures of its report equal those of the run above but the simulation's run time. The ``lock``
check had no lock folder beside the clone to compare with and was not applicable there; it passed
in the run above. Every view was built and read back (timing models within 6.1 ps at SS and 3.4 ps
at FF), and the project's checks passed: SLVT 11.6%, 0 of 12 floorplan checks missed, 12,583 of
12,583 slice registers within 2 um, SCAN PASS, BENCH PASS for three 63-step batches, and each
check failed on its bad input.
