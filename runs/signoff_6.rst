Sign-off of ECO 1 with reused gates
===================================

The whole sign-off of ``signoff/mle_eco1.toml`` ran on the layout of ``runs/eco1_2.rst`` (release
1.0's final database with ECO 1 at commit f864745, the ECO stage on eight threads), in both modes and
at every corner, with ``signoff run signoff/mle_eco1.toml --record`` on eight threads in 40 minutes
and 18.5 GB. As in ``runs/signoff_5.rst``, the bench, coverage, mutants and gate-level simulation
ran on the patched copy, and the frozen check compared the layout with release 1.0's final DEF.

::

    PASS  bench        14 of 14 items passed, 240 s
    PASS  frozen       6 of 6 items passed, 327 s
    PASS  slack        42 of 42 items passed, 365 s
    PASS  lvs          7 of 7 items passed, 462 s
    PASS  clocks       16 of 16 items passed, 813 s
    PASS  power        4 of 4 items passed, 1285 s
    PASS  ir           2 of 2 items passed, 1684 s
    PASS  routing      5 of 5 items passed, 1922 s
    PASS  gatesim      20 of 20 items passed, 2121 s
    PASS  drc          3 of 3 items passed, 2279 s
    PASS  mutants      2 of 2 items passed, 2371 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mle_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines left out (lock, size, placement, structure, grid, crossings, design, macros, equiv, rtl,
parasitics, electrical, corners, coverage, exceptions, constrained, sdc) all read PASS. The frozen
check::

    pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes, clock_tree 0 changes
    cells_added 120 (at most 195), cells_removed 86, cells_resized 0, cells_moved 0,
    nets_rerouted 344 (at most 615)

=====================================  ==================  ==================  ==================
Figure                                 release 1.0         ECO 1, whole cones  ECO 1, reused
                                       (signoff_4)         (signoff_5)         (signoff_6)
=====================================  ==================  ==================  ==================
setup WNS, SS, func                    +28.1 ps            +28.1 ps            +28.1 ps
setup WNS, SS, shift                   +3.55 ns            +3.55 ns            +3.55 ns
hold WNS, FF, shift / func             +7.7 / +8.2 ps      +6.5 / +8.2 ps      +6.7 / +8.2 ps
hold WNS, TT and SS                    +14.5, +18.4 ps     +14.5, +18.4 ps     +14.5, +18.4 ps
slew, worst at SS                      304.6 ps            304.6 ps            304.6 ps
clock slew, worst at TT                48.2 ps             48.2 ps             48.2 ps
port-register skew, SS                 25.0 ps             25.0 ps             25.0 ps
static drop VDD / VSS                  2.26% / 1.51%       2.26% / 1.51%       2.26% / 1.51%
power at the workload (TT)             145.2 mW            145.2 mW            145.2 mW
shorts (LVS), router rules, rule decks 0, 0, 0             0, 0, 0             0, 0, 0
placed cells                           107,518             107,606             107,552
cells added / removed                                      176 / 88            120 / 86
nets rerouted                                              410                 344
coverage, lines / branches             99.8% / 99.7%       99.8% / 99.7%       99.8% / 99.7%
mutants, all / control                 26 of 30, 17 of 20  26 of 30, 17 of 20  26 of 30, 17 of 20
=====================================  ==================  ==================  ==================

Readings
--------

The hold slack of shift mode at FF is 1.0 ps below release 1.0's, on the same path from
``scan_in[10]`` to the scan input of ``g_bank[2].u_bank.g_macro[2].rdata_q[77]``, which the ECO
did not change; the router rerouted 110 neighbouring nets beside the 234 whose wires the stage
deleted, and this scan input lies at the west edge among them. Every other figure equals release
1.0's. The mutants are those of ``runs/signoff_5.rst`` and ``runs/mutants.rst``: survivor 10 is the
batch counter's bit 20, which needs 2^20 batches. The SRAM model has a typical view only, so the
figures on paths through it, and the power and drop, are estimates.

From a clean checkout
---------------------

``make signoff`` ran on a clean clone of commit f864745 with an empty home folder, on eight threads,
beside a clean ``make test`` on the same machine. Its first half rebuilt release 1.0 from the RTL to
its GDS (final DEF byte-identical to ``runs/route_5.rst``'s) and signed it off: SIGNOFF PASS, with
the ``record`` check finding all 18 recorded figures equal to runs/signoff.csv (setup +28.1 ps, hold
+7.7 ps). The views were built and read back (timing models within 6.1 ps at SS and 3.4 ps at FF),
and every project check passed on release 1.0, each failing on its bad input as well. Its second
half then failed every check of ``mle_eco1`` with ``design: there is no file
build/eco1/design.json``: the ECO's layout did not build the patched copy's design file, which only
the ECO's bench and checks had built in the working tree. The ECO's views and checks that followed
in that run gave the same results as in the working tree, the SS timing model's listed miss
included. The clean ``make test`` (``ci_clean_3`` in runs.csv) built both releases' final DEFs
byte-identical to the working tree's.

Commit 5980211 makes the ECO's layout build that file. Because a second whole ``make signoff`` would
not have ended within the time left, the ECO's half of it was run alone on a new clean clone of
5980211: ``make final``, ``make eco1``, ``signoff run signoff/mle_eco1.toml`` and the ECO's views
and checks. It took 56 minutes. Both final DEFs came out byte-identical to the working tree's, the
sign-off ended SIGNOFF PASS for ``mle_eco1`` with all 18 recorded figures equal and the frozen check
as above, and the ECO's checks passed (SLVT 11.6%, 0 of 12 floorplan checks missed, 12,583 of 12,583
slice registers within 2 um, SCAN PASS, RESET4 PASS, BENCH PASS for three 63-step batches,
equivalence with the patched RTL proved). The views were built and read back with the one listed
miss of the SS timing model (8.4 ps at ``s_axil_wready``).

The lock check had no lock folder beside the clones and was not applicable there; it passed in the
runs in the working tree.
