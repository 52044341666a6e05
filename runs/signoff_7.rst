Sign-off of both releases from a clean checkout
===============================================

``make signoff`` ran on a clean clone of commit bd51b81, beside the project's lock folder, with an
empty home folder and ``THREADS=8``, alone on the machine. It rebuilt release 1.0 from the RTL to
its GDS, signed it off, built and read back its views and ran every project check and bad input on
it, then applied ECO 1, signed off ``mle_eco1`` and ran the ECO's views and checks. It ended with
exit status 0 after 2 h 7 min, at a peak of 18.3 GB.

::

    SIGNOFF PASS mle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mle_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ``record`` checks found all 18 recorded figures equal to runs/signoff.csv, and the lock check
passed in both configurations. The ECO's frozen check gave the figures of ``runs/signoff_6.rst``:

::

    PASS  frozen       6 of 6 items passed, 397 s
    cells_added 120, cells_removed 86, cells_resized 0, cells_moved 0, nets_rerouted 344

Both final DEFs came out byte-identical to those of ``runs/route_5.rst`` and ``runs/eco1_2.rst`` in
the working tree.

=====================================  ==================  ==================
Figure                                 release 1.0         release 1.1
=====================================  ==================  ==================
setup WNS, SS, func                    +28.1 ps            +28.1 ps
hold WNS, FF, shift / func             +7.7 / +8.2 ps      +6.7 / +8.2 ps
hold WNS, SS / TT                      +18.4 / +14.5 ps    +18.4 / +14.5 ps
placed cells                           107,518             107,552
power at the workload                  145.2 mW            145.2 mW
static drop                            2.26%               2.26%
lines / branches covered               99.8% / 99.7%       99.8% / 99.7%
mutants, all modules / control         26 of 30, 17 of 20  26 of 30, 17 of 20
timing models, largest difference      1.3 ps SS, 0.6 FF   1.3 ps SS, 0.6 FF
=====================================  ==================  ==================

Project checks on each layout, as the log reports them:

==========================  ============================================  ============================================
Check                       release 1.0                                   release 1.1
==========================  ============================================  ============================================
views                       GDS, abstract, SPEF and models pass           GDS, abstract, SPEF and models pass
SLVT share                  11.6% of 107,518 cells                        11.6% of 107,552 cells
four-state reset            RESET4 PASS                                   RESET4 PASS
floorplan                   0 of 12 checks missed                         0 of 12 checks missed
slice placement             12,583 of 12,583 within 2 um                  12,583 of 12,583 within 2 um
scan shift                  SCAN PASS                                     SCAN PASS
full loop                   BENCH PASS, 52,076 cycles a step              BENCH PASS, 52,076 cycles a step
equivalence with the RTL    equivalent (clones and RTL jobs)              equivalent with the patched RTL
==========================  ============================================  ============================================

Every bad input of ``make bad_inputs`` failed as expected, the view read-backs' included at the
new tolerance of 3 ps. The power and drop figures rest on the SRAM's typical-only model and stay
estimates, as signoff/pending says.
