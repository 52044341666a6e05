First whole sign-off
====================

The whole sign-off ran once on the layout of runs/route_2.rst (the frozen RTL, the flow of commit
a245b71), in both modes (``func`` and ``shift``) and at every corner, with ``signoff run
signoff/mle.toml --record`` on eight threads. It is the first run on a routed layout, and it fails
where the layout's congestion shows: the router's shorts and violations, routed timing, slew and the
static drop. The checks of function, logic, structure, crossings, constraints, placement, grid,
macros and power pass.

Lines from the report (build/signoff/mle):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  macros       7 of 7 items passed, 109 s
    PASS  crossings    6 of 6 items passed, 124 s
    PASS  bench        13 of 13 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  rtl          6 of 6 items passed, 291 s
    OPEN  lvs          6 of 7 items passed, 434 s
    OPEN  electrical   1 of 13 items passed, 543 s
    PASS  parasitics   3 of 3 items passed, 547 s
    OPEN  slack        35 of 42 items passed, 550 s
    PASS  corners      11 of 11 items passed, 550 s
    PASS  exceptions   3 of 3 items passed, 1091 s
    FAIL  clocks       14 of 16 items passed, 1091 s
    PASS  constrained  19 of 19 items passed, 1091 s
    PASS  sdc          21 of 21 items passed, 1092 s
    PASS  power        4 of 4 items passed, 1803 s
    FAIL  ir           0 of 2 items passed, 2190 s
    PASS  gatesim      18 of 18 items passed, 2779 s
    OPEN  routing      3 of 43 items passed, 2796 s
    OPEN  drc          3 of 12 items passed, 2856 s
    PASS  mutants      2 of 2 items passed, 2978 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mle (not signed off): 21 passed; failed: ir, clocks; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail shorts: 980 shorts: _00375_ to _00393_ to _00396_ to _00401_, g_adder[0].u_addsub._02254_ to g_adder[0].u_addsub._10088_, net11247 to net12313 to net538, g_group[0].u_group.u_lane0._05026
            fail setup/func/SS: -0.19241 ns (at least 0), g_bank[2].u_bank.g_macro[1].rdata_q[28]$_DFF_P_/QN to u_xbar.g_destination[1].g_segment[2].data_q[28]$_DFF_P_/D; 2973 of 46117 endpoints miss, by 
            fail hold/func/FF: -0.019822 ns (at least 0), g_group[0].u_group.u_lane2.head_q[7]$_DFF_P_/QN to g_group[0].u_group.u_lane2.u_mul.product_q[39]$_DFF_P_/SI; 225 of 46115 endpoints miss, by 1.83
            fail slew/func/TT: 71.575 ps (at most 60), u_xbar.g_destination[4].g_segment[1].data_q[0]$_DFF_P_/CLK; 34 of 21351 pins over
            fail drop/VDD: 9.3546 % (at most 3), 65.5 mV at g_bank[5].u_bank.g_macro[1].u_sram.u_macro (296.308, 160.944)
            fail drop/VSS: 5.1224 % (at most 3), 35.9 mV at clkbuf_leaf_47_clk (75.276, 81.54)

Readings
--------

Two trial layouts went through the same checks before this run. The first had neither the scan
output buffers nor the slew repair at global route, the second had both, and the signed-off one has
the buffers only:

=======================================  ===========  ===========  ===========
Figure                                   trial 1      trial 2      this run
=======================================  ===========  ===========  ===========
setup WNS at SS                          -171 ps      -344 ps      -192 ps
setup endpoints missing                  893          1,647        2,973
hold WNS at FF                           -0.03 ps     -46 ps       -20 ps
hold endpoints missing                   1            740          225
pins over the slew limit at SS           216          217          782
router violations (flow)                 244,446      233,222      178,426
=======================================  ===========  ===========  ===========

Small changes move the congested field's placement, and with it these figures, by as much as the
changes themselves: trial 2 was worse on timing, so its slew repair was taken out again, and the
scan output buffers stay because the port check needs them. The sign-off's timing, slew, LVS and
rule misses all come from the routes that the router left in the congested field.

Timing. Setup misses by 192 ps at SS on 2,973 endpoints, the worst from a coefficient bank's read
register into a crossbar register, and hold by 20 ps at FF on 225 endpoints, all on scan inputs of
lane and crossbar registers. The register-interface synchronizer's removal check in shift, which
failed by 44 ps in trial 1, is left untimed there (constraints/shift.sdc), since those flops are
bypassed in test mode and sit on no chain.

Clocks. 34 clock pins at TT are over the 60 ps limit (worst 71.6 ps), on nets that detour through
the field.

Static drop. VDD drops 9.35% (65.5 mV) at the SRAMs of the easternmost stack and VSS rises 5.12%,
against 3%, with the block fed at 35 VDD and 40 VSS points on its M9 straps at the chip grid's
43.2 um pitch. The VDD columns of the feed grid run from x = 3.0 to 262.2 um, so the worst macro lies
34 um beyond the last one; a grid centred on the block (24.6 to 283.8 um) and the current of each
SRAM at 2 mW are the next things to weigh, with the M8 and M9 strap widths.

Clocks and the static drop failed unlisted in this run and have been listed since; every other miss
was listed when it ran. Each stands in signoff/pending with its figure.

Clean checkout
--------------

``make signoff`` was then run from a clean checkout of commit 532b6f2 with an empty home folder,
after ``make test`` there. It rebuilt nothing but the failing final stage, ran the whole sign-off
and the project's checks after it (vt_share, reset4, layout_check, slice_check, scan_check, full_loop
and every bad input), all of which passed, in 60 minutes. With ir and clocks listed, its verdict is open,
and its recorded figures lie within the 2% of runs/signoff.csv:

::

    SIGNOFF OPEN mle (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s

The lock check is not applicable there, since the locked limits lie outside the checkout.

