Spare cells on release 1.1's layout
===================================

``make spare`` ran the plan of doc/spare.rst on release 1.1's final database (``make eco1``) on
eight threads, at commits 1bde2b2 (first layout) and f7e2f7e (released layout), and the layout
took about a minute and a half from the start database to the GDS. The released layout is that of
f7e2f7e, which the later commits leave as it is.

First layout
------------

The first layout placed the 41 groups by free rows alone. The stage routed the 41 tie nets with
0 violations (467 after the router's first pass, 0 after its third), and the first sign-off
(``--out build/signoff/mle_spare``, not recorded) passed every check but ``frozen`` and ``record``.
The frozen check counted each spare flop and clock gate as an added sink of the clock tree
(123 changes), although their clock pins are on their groups' tie nets, so the configuration lists
them under ``except``, with the reason. ``record`` had no row yet.

The review of the plan (doc/design_review.rst, X1 to X4) found five field groups on the global
route's overflow, with three spare outputs that had no free access point, a clock rule that left
stubs of 43 to 69 um at the east end of the south band, 424 start nets with other wires and no
bound on them, and the channels without spares for a reason that the route did not show.

Released layout
---------------

The placer now reads release 1.0's congestion report and keeps each group 6 um clear of overflow.
A clearance of 10 um moved the field's east groups and left 2,026 sites of the field beyond 25 um
(99.3%, 28.5 um at most), and 6 um with the field's east column at 142 um in place of 140 keeps
every field site within reach. Two groups still stand within 6 um of overflow, as the stage's log
says::

    the standard group at (138.0, 70.0) stands within 6 um of 1 tracks of overflow
    the standard group at (99.0, 85.0) stands within 6 um of 16 tracks of overflow
    spare: 41 groups, 1100 cells, 0 router violations, 0 nets with antenna violations
    fill and decap cells removed 1044
    start nets with other wires 212, clock nets among them 1, their length +0.25 um

The router reported 396 violations after its first pass and 0 after its second. The start's
placement, pins, outline and clock tree are unchanged (frozen check, runs/signoff_10.rst).

=======================================  ==================  ==================
Figure                                   release 1.1         release 1.3
=======================================  ==================  ==================
spare cells (groups)                                         1,100 (41)
cells added / nets rerouted (frozen)                         1,059 / 298
router violations                        0                   0
flow setup / hold, final stage           +16.90 / +8.90 ps   +16.90 / +8.90 ps
sign-off setup WNS, SS                   +28.1 ps            +28.1 ps
sign-off hold WNS, FF                    +6.7 ps             +6.7 ps
leakage at the workload (TT)             2.543 mW            2.544 mW
power at the workload                    145.20 mW           145.20 mW
static drop VDD / VSS                    2.261% / 1.506%     2.261% / 1.506%
cell area                                16,316 um2          16,453 um2
wire length                              1,472,967 um        1,473,725 um
SLVT share                               11.6% of 107,552    11.5% of 108,652
=======================================  ==================  ==================

The frozen check counts 1,059 added cells where the stage added 1,100. Its report does not list
them, and the 41 it leaves out match the number of tie-high cells, which connect to no net. The
flow's setup moved by 0.8 fs. The spares add 1.3 uW of leakage at TT, 0.05% of the block's, and
no static drop that the analysis shows at three decimals.

Spare report
------------

``make spare_report`` on the released layout (doc/spare_report.txt, generated)::

    pass share: 1.023% of 107552 cells, target 0.80 to 1.50%
      region      free sites  out of reach    within    largest
      west strip      133279             0  100.000%   18.46 um
      south band      540574             0  100.000%   21.46 um
      field           295724             0  100.000%   24.82 um
      channels        188650        182426    3.299%  140.53 um
      total          1158227        182426   84.250%  140.53 um
    open reach: 84.250% of 1158227 free sites within 25.0 um, 182426 beyond it, listed in signoff/pending as spare_reach
    pass capacity: 0 of 21 functions short
    pass connections: no floating input, no loaded output, every tie net within its group
    pass keep clear: 1100 spares clear of 7 keep-clear boxes, macros, 12583 slice sites and 1445 clock-tree cells
    clock reach: largest clk distance 25.07 um, group g13 (south band), no target
    SPARE OPEN (listed: spare_reach)

Within 40 um of the 37 registers that ECO 1 changed or added stand 201 spares, which cover ECO 1's
120 added cells in each of its 21 functions. The report's bad inputs (``make bad_spare_report``:
a floating input, a spare flop on a clock net, a clock with no ungated pin, a spare in the
keep-out, the control groups removed, most groups removed) each failed for their own reason.

Trial metal-only change
-----------------------

``make spare_trial`` wired every group's cells into a ring on a copy of the released database,
one output to one input of the next cell, and clocked ``spare_g14_sdfh_1`` and
``spare_g14_sdfh_2`` (east end of the south band) from the nearest pin of an ungated ``clk`` net::

    trial: spare_g14_sdfh_1 CLK on clknet_leaf_99_clk, 24.96 um from the CLK of g_bank\[5\].u_bank.g_macro\[0\].u_rdata_gate.u_icg, 11 sinks before the flop (340 of the 1373 nets on clock pins are ungated leaves of clk)
    trial: nets created 1018, pins reconnected 2038 (1020 of them taken off a net), nets rerouted 1060
    trial: router violations 0
    trial: nets without a wire 0
    trial: antenna nets 0
    trial: parasitics extracted from the detailed routes
    trial: spare_g14_sdfh_2 D setup (slow): 597.9 ps (met)
    trial: spare_g14_sdfh_2 D hold (fast): 13.6 ps (met)
    trial: clock at spare_g14_sdfh_1/CLK 226.8 ps late (slow), 123.9 ps early (fast); at g_bank\[5\].u_bank.g_macro\[0\].u_rdata_gate.u_icg/CLK 226.1 and 123.4 ps; difference +0.7 and +0.5 ps

Every output pin of every spare was reached, the groups near the overflow included (X2). The flop
path meets setup and hold with the clock taken from a clock gate's input net 25 um away, 0.7 ps
after that gate's own clock pin (X3). A spare flop so clocked is among the earliest ``clk`` pins
of the block (123.9 ps at FF against up to 194.6 ps at the deepest gated register), so a short path
from it into a deep gated register needs about 70 ps of hold margin, which a fix has to check.
In the trial the first flop's data is a constant, since the ring's gates keep tie-low inputs, so
only the path from flop to flop is timed.

Checks
------

On the released layout, ``make spare_layout_check`` missed 0 of 12 checks (82 spare flops off the
chains, tied low), ``make spare_slice_check`` found 12,583 of 12,583 slice registers within 2 um of
their sites, ``make spare_scan_check`` shifted all 16 chains with 0 mismatches,
``make spare_chains_same`` found the 21,351 flops on the chains in release 1.1's order,
``make spare_vt_share`` gave 11.5% SLVT of 108,652 cells, ``make spare_equiv`` proved the netlist
equal to the patched RTL (both jobs EQUIVALENT), ``make spare_reset4`` and ``make spare_full_loop``
passed, and ``make spare_views`` read every view back, the timing models within 1.3 ps at SS and
0.6 ps at FF, with an abstract equal to release 1.1's (``make spare_lef_same``). The bad inputs
``bad_spare_scan`` (a spare flop clocked from a leaf) and ``bad_spare_chains`` (release 1.0's chains
against release 1.1's) failed as expected.

Not done: the 1.5 GHz grade has no spares, and no fix was built with the control groups.
