Sign-off of both releases and the 1.5 GHz grade from a clean checkout
=====================================================================

``make signoff`` ran on a clean clone of commit bd3e5d7 (release 1.2 is 6712aa9; the commits after
it change only documents), beside the project's lock folder, with an empty home folder and
``THREADS=8``. It rebuilt release 1.0 from the RTL to its GDS, signed it off and ran its views,
checks and bad inputs, then ECO 1, then the 1.5 GHz grade from its own synthesis to its GDS, each
signed off with its views and checks. It ended with exit status 0 after 3 h 17 min, for the first
48 minutes beside a clean CI run on the same machine.

::

    SIGNOFF PASS mle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mle_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mle_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``record`` check found all 18 recorded figures equal to runs/signoff.csv, so release 1.0's and
1.1's equal runs/signoff_7.rst and the grade's equal runs/signoff_8.rst. The lock check passed in all
three configurations. The ECO's frozen check again gave 120 cells added and 344 nets rerouted, and
the grade's kept release 1.1's pins, pin order and outline with no change. All three final DEFs came
out byte-identical to the working tree's (``runs/route_5.rst``, ``runs/eco1_2.rst``,
``runs/fast_3.rst``).

=====================================  ==================  ==================  ==================
Figure                                 release 1.0         release 1.1         1.5 GHz grade
=====================================  ==================  ==================  ==================
period of ``clk``                      709 ps              709 ps              666 ps
setup WNS, SS, func                    +28.1 ps            +28.1 ps            +12.2 ps
hold WNS, FF                           +7.7 ps             +6.7 ps             +7.1 ps
power at the workload                  145.2 mW            145.2 mW            152.7 mW
synthesized cells                      89,930              90,177              89,765
wire length                            1,472,309 um        1,472,967 um        1,465,668 um
=====================================  ==================  ==================  ==================

Project checks on each layout, as the log reports them:

==========================  ========================  ========================  ========================
Check                       release 1.0               release 1.1               1.5 GHz grade
==========================  ========================  ========================  ========================
views                       pass; models 1.3 / 0.6    pass; models 1.3 / 0.6    pass; models 0.9 / 0.4
                            ps at SS / FF             ps at SS / FF             ps at SS / FF
abstract against 1.1's                                                          LEF PASS, 409 pins
SLVT share                  11.6% of 107,518          11.6% of 107,552          19.5% of 106,610
four-state reset            RESET4 PASS               RESET4 PASS               RESET4 PASS
floorplan                   0 of 12 missed            0 of 12 missed            0 of 12 missed
slice placement             12,583 of 12,583          12,583 of 12,583          12,583 of 12,583
scan shift                  SCAN PASS                 SCAN PASS                 SCAN PASS
full loop                   BENCH PASS, 52,076        BENCH PASS, 52,076        BENCH PASS at 666 ps,
                            cycles a step             cycles a step             52,076 cycles a step
equivalence with the RTL    equivalent                equivalent (patched)      equivalent (patched)
==========================  ========================  ========================  ========================

Every bad input of ``make bad_inputs`` failed as expected, the new abstract comparison's included
(``bad_lef_same``). The power and drop figures rest on the SRAM's typical-only model and stay
estimates, as signoff/pending says.
