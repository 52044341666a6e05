Crossbar selects cut to the banks each destination reads
========================================================

The plan's lever of narrower crossbar selects was built and run to global route. The schedule
generator derived, from its tables, the banks that each crossbar destination ever reads, wrote them
into ``rtl/mle_schedule.vh`` as a mask per destination and failed its check on a wrong mask; the RTL
built each destination's select over its mask only and asserted that no capture names another bank.
The add/subtract units turned out to read the coefficient banks as well (the sparse multiply adds
line elements 4 and 5 directly), so only 8 of the 42 bank inputs went.

================================  ===============  ===============
Figure                            frozen RTL       cut selects
================================  ===============  ===============
synthesized cells                 89,948           90,307
synthesized area (Liberty)        37,842.6 um2     37,851.4 um2
crossbar cells / area             15,516 / 2,199   13,465 / 1,937 um2
bench                             pass             pass
coverage, lines / branches        99.8 / 99.7%     99.8 / 99.7%
mutants, all / control            26/30, 17/20     26/30, 17/20
full loop cycles per step         52,076           52,076
equivalence with the RTL          (frozen)         equivalent
global-route overflow             15,589           21,946
placed setup WNS (SS)             -49.7 ps         -41.7 ps
setup WNS, first global route     -475 ps          -395 ps
hold WNS, first global route      -69 ps           -127 ps
================================  ===============  ===============

The selects shrank by 262 um2, but synthesis built the add/subtract units 272 um2 larger, so the
field held the same logic. The overflow rose, within the spread that any new netlist gives this
layout, in the same places (east passage 5,437 / 4,984, over E1 5,077, band 3,002). The change did
not pay for reopening the frozen RTL and was reverted; the RTL stays at 293c931.

A shared bus for the east coefficient banks, which would take about 500 wires off the E1 and E2
crossing, was also examined. The schedule reads all four coefficient banks in one cycle four times
in every line section (the two Karatsuba sums of line element 2, at round offset 6), so one bus
cannot carry them without a change to the schedule, and it was not built.
