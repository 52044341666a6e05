Sign-off of the layout with placement repair
============================================

The whole sign-off ran on the layout of runs/route_3.rst (the frozen RTL, the flow of commit 5c9a310,
the feed points of commit 4836792), in both modes and at every corner, with ``signoff run
signoff/mle.toml --record`` on eight threads from a clean worktree of commit dd061b7 in 39 minutes.
Its verdict is open: every miss is listed in signoff/pending, and every check that passed on
runs/signoff_1.rst passes again.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  macros       7 of 7 items passed, 110 s
    PASS  bench        13 of 13 items passed, 128 s
    PASS  crossings    6 of 6 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  rtl          6 of 6 items passed, 322 s
    OPEN  lvs          6 of 7 items passed, 428 s
    OPEN  electrical   1 of 13 items passed, 571 s
    PASS  parasitics   3 of 3 items passed, 574 s
    OPEN  slack        37 of 42 items passed, 576 s
    PASS  corners      11 of 11 items passed, 576 s
    PASS  exceptions   3 of 3 items passed, 1121 s
    PASS  constrained  19 of 19 items passed, 1121 s
    OPEN  clocks       14 of 16 items passed, 1121 s
    PASS  sdc          21 of 21 items passed, 1122 s
    PASS  power        4 of 4 items passed, 1496 s
    PASS  gatesim      18 of 18 items passed, 1532 s
    OPEN  ir           1 of 2 items passed, 1706 s
    OPEN  drc          3 of 12 items passed, 2086 s
    PASS  mutants      2 of 2 items passed, 2285 s
    OPEN  routing      3 of 43 items passed, 2349 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mle (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail shorts: 1157 shorts: _00283_ to _00291_ to _00297_ to _00306_, net527 to u_xbar._02746_, ...
            fail slew/func/SS: 212 pins over; worst remap18329/B2 0.8882 ns (at most 0.32), ...
            fail setup/func/SS: -0.19417 ns (at least 0), g_group[0].u_group.u_lane0.head_q[6]$_DFF_P_/QN to
                 g_group[0].u_group.u_lane0.t_q[410]$_DFFE_PP_/D; 1308 of 46206 endpoints miss, by 46.04 ns in all
            fail hold/func/FF: -0.008451 ns (at least 0), g_adder[0].u_addsub.a_q[68]$_DFF_P_/QN to
                 g_adder[0].u_addsub.b_q[53]$_DFF_P_/SI; 5 of 46204 endpoints miss, by 0.01343 ns in all
            fail slew/func/TT: 66.426 ps (at most 60), u_xbar.g_destination[3].g_segment[1].data_q[5]$_DFF_P_/CLK; 3 of 21351 pins over
            fail drop/VDD: 4.3514 % (at most 3), 30.5 mV at clkbuf_2_0__f_clk (94.446, 73.17)

Readings
--------

A first whole run on the same layout, with the previous testbench and feed points in rows of the
centred grid, gave the same figures but for the static drop (6.20% on VDD and 4.05% on VSS) and
failed the record check only, because the cell area had moved more than 2% from runs/signoff.csv.

==========================================  ================  ================
Figure                                      signoff_1         this run
==========================================  ================  ================
setup WNS at SS (endpoints missing)         -192 ps (2,973)   -194 ps (1,308)
setup TNS at SS                             -112 ns           -46 ns
hold WNS at FF (endpoints missing)          -20 ps (225)      -8.5 ps (5)
pins over the slew limit at SS              782               212
pins over their load limit                  18                5
clock pins over 60 ps at TT                 34 (71.6 ps)      3 (66.4 ps)
shorts                                      980               1,157
router-rule markers                         105,098           122,649
rule-deck violations (131 of 651 windows)   12,044            17,230
static drop VDD / VSS                       9.35% / 5.12%     4.35% / 2.61%
power at the workload                       148.4 mW          150.8 mW
testbench runs                              about 45 s        about 34 s
==========================================  ================  ================

Timing and slew gain from the placement repair, which leaves far fewer long paths for the detours
to stretch. The worst setup path is now inside a lane's accumulator (``head_q`` to ``t_q``), and
the five hold misses are scan inputs of one add/subtract unit in the band under the keep-out. Shorts,
router markers and deck violations rise with the router's violations (257,115 against 178,426),
because this placement is another draw of the same congested field.

Static drop. VDD drops 4.35% (30.5 mV) at the clock buffers just north of the keep-out, where the
mesh is open on every layer, and VSS rises 2.61%, inside the 3% limit. The VDD feed has 35 points
against 40 for VSS, because the 43.2 um columns of the chip grid fall seven times on the block's
VDD straps and eight times on its VSS straps.

The project's checks on this layout passed: floorplan (0 of 12 missed), slice placement (12,583 of
12,583 registers within 2 um, none out of its column), scan shift through all 16 chains on the
routed netlist, SLVT share 16.6%, and the full loop at 52,076 cycles per step. The four-state reset
check and every bad input passed in the clean-checkout ``make test`` of commit dd061b7.
