Sign-off of the released layout
===============================

The whole sign-off ran on the layout of ``runs/route_4.rst`` (the frozen RTL, the flow of commit
15ab450, built by ``make final`` on eight threads), in both modes and at every corner, with
``signoff run signoff/mle.toml --record`` on eight threads in 33 minutes.

::

    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  crossings    6 of 6 items passed, 181 s
    PASS  bench        13 of 13 items passed, 216 s
    PASS  parasitics   3 of 3 items passed, 269 s
    OPEN  electrical   11 of 13 items passed, 269 s
    FAIL  slack        42 of 43 items passed, 272 s
    PASS  corners      11 of 11 items passed, 272 s
    FAIL  lvs          7 of 8 items passed, 293 s
    PASS  rtl          6 of 6 items passed, 304 s
    PASS  macros       7 of 7 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 414 s
    PASS  exceptions   3 of 3 items passed, 738 s
    PASS  constrained  19 of 19 items passed, 739 s
    FAIL  clocks       16 of 17 items passed, 739 s
    PASS  sdc          21 of 21 items passed, 739 s
    PASS  power        4 of 4 items passed, 1422 s
    PASS  gatesim      18 of 18 items passed, 1502 s
    OPEN  ir           1 of 2 items passed, 1626 s
    FAIL  routing      5 of 6 items passed, 1761 s
    FAIL  drc          3 of 4 items passed, 1794 s
    PASS  mutants      2 of 2 items passed, 1942 s
    SIGNOFF FAIL mle (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks;
        open: ir, electrical
            fail pending/*: nothing fails under the pending row mle:slack:*: remove the row
            fail slew/func/SS: 20 pins over; worst clkgate_enable11421/A 0.4455 ns (at most 0.32)
            fail drop/VDD: 4.6326 % (at most 3), 32.4 mV at g_bank[5].u_bank.g_macro[0].u_sram.u_macro
                 (296.308, 75.984)

Each of the five failed checks failed on one item only: a row of signoff/pending under which nothing
fails any more (slack, clocks, lvs, routing, drc). Every check item of the layout itself passed in
those five. The rows were written for the congested layout of ``runs/signoff_2.rst`` and were
removed after this run, so that signoff/pending lists exactly the two misses that remain.

=====================================  ==================  ==================
Figure                                 signoff_2           signoff_3
=====================================  ==================  ==================
setup WNS, SS, func                    -194 ps             +15.3 ps
hold WNS, FF, func                     -8.5 ps             +1.0 ps
hold WNS, SS and TT                    met                 +25.2, +15.2 ps
shorts (LVS)                           1,157               0
router-rule markers (routing)          122,649             0
rule-deck violations (drc)             17,230              0 (124,088 markers in the
                                                           15 rules that stock blocks break)
slew pins over 320 ps, SS              212                 20 (worst 445 ps)
clock pins over 60 ps, TT              3                   0 (worst 42.8 ps)
clock skew / port-register skew        (met)               38.2 / 15.5 ps
``clk`` insertion SS / TT / FF         332 / 241 / 191 ps  308 / 226 / 180 ps
``axil_clk`` insertion SS / TT / FF    315 / 233 / 183 ps  308 / 227 / 179 ps
static drop VDD / VSS                  4.35% / 2.61%       4.63% / 2.02%
power at the workload (TT)             150.8 mW            146.2 mW
placed cells                           105,260             107,260
=====================================  ==================  ==================

Readings
--------

The timing, routing and LVS misses of signoff_2 all came from the congested field. With the field
widened and the ring moved (``runs/route_4.rst``), they are gone.

The 20 slew pins lie at SS only. Most are the inputs of the buffers that the clock-tree stage puts
on the enables of cloned clock gates (``clkgate_enable*``), driven over long wires from the
add/subtract units' and the crossbar's enable logic. The routed-layout ECO mends them (7 pins left
on an earlier layout), but its new routes leave router faults beside the keep-out, so it is off.

The static drop on VDD peaks at the SRAMs at the east edge (E7 at x 296 um, E5 and E6 at 253 um).
The VDD feed columns of the 43.2 um chip grid stand at x = 25.2 + 43.2k um, the last at 284.4 um,
12 um short of E7's supply pins; VSS has a column at 303.4 um and rises only 2.02%. The drop that
peaked north of the keep-out before (4.35%) is gone with the mesh running on over the square.
A denser M8 mesh or a chip grid with a VDD column at the east edge are the remedies; neither was
tried in this run.

Not run here: the project's own checks, which ``make signoff`` runs after the command
(``runs/route_4.rst`` has the slice, scan and floorplan checks of the same layout).
