Spare cells
===========

Release 1.3 is release 1.1's routed layout with groups of spare cells on its free row sites, so
that a change of function found after the base layers are made can be wired in metal alone. Every
cell of release 1.1 keeps its place, and the clock tree and the routing are kept but for the new
cells' own connections. The function, the RTL, the constraints, the outline and the pins are
release 1.1's. The 1.5 GHz grade has no spare cells yet.

The stage reads a final database and writes a new one in a variant folder of its own
(``make spare``, on ``make eco1``'s database unless ``SPARE_START`` names another). Its parameters
are in ``spare/plan.toml``, and ``scripts/spare_plan.py`` places the groups from a dump of the
start database. ``scripts/spare_report.py`` measures the result on the routed DEF against the
targets below.


Group content
-------------

A group is one tie-low cell, one tie-high cell and the logic cells of the table below, all LVT,
the block's own flavour for flops and clock buffers. The logic cells are sized by function from
ECO 1's 120 added cells and from the control logic (register slave, status unit, sequencer and
schedule ROM, 5,184 cells of release 1.1), where later fixes are most likely. ECO 1 took
25 inverters, 20 ORs, 18 AND-ORs, 16 ANDs, 13 OA211s, 9 NOR2s, 5 NAND2s, 4 AOI211s, 4 scan flops,
3 OAI21s and 3 buffers. In the control logic a fifth of the cells are flops and a fifth inverters
(each flop of the kit has only an inverted output), a fifth AND-ORs of two or three terms (AO32,
AO21, AO221, AO332), and AND2, OR2, NOR2 and OR3 follow. A standard group keeps that balance in
23 logic cells, with two flops where ECO 1 needed one in thirty, and adds an XOR for the status
and error counters.

The kit has no multiplexer cell. A two-input multiplexer is built from the group's AO22 with one of
its inverters on the select, which is how synthesis maps the block's own multiplexers.

=====================  ======================  ========  ========
Function               Master                  Standard  Control
=====================  ======================  ========  ========
tie low, tie high      TIELOx1, TIEHIx1        1, 1      1, 1
scan flop              SDFHx1                  2         2
clock gate             ICGx1                   1         1
inverter               INVx2 (INVx1)           3         9
buffer                 BUFx4 (BUFx2)           2         1
NAND2, NOR2            NAND2x1, NOR2x1         2, 2      2, 3
NAND3, NOR3            NAND3x1, NOR3x1         1, 1
AND2, AND3, AND4       AND2x2, AND3x1, AND4x1  1, 0, 0   1, 4, 1
AND5                   AND5x1                            1
OR2, OR3, OR4, OR5     OR2x2, OR3x1, ...       1, 0, 0   3, 3, 1, 1
AO21, AO22             AO21x1, AO22x1          1, 2      2, 0
AO221, AO32, AO33      AO221x1, AO32x1, AO33x2           1, 1, 2
AO332                  AO332x1                           1
OA21, OA211            OA21x2, OA211x2         1, 0      0, 5
AOI21, AOI211          AOI21x1, AOI211x1       1, 0      0, 2
OAI21                  OAI21x1                 1         1
XOR2                   XOR2x1                  1
cells in all                                   25        50
=====================  ======================  ========  ========

The control group holds a third of ECO 1's added cells of each function, rounded up, at the
smallest drive of the kit outside the xp sizes, which the flow bars. Three control groups stand
beside the registers that ECO 1 changed, so that a change of the same size can be built again in
metal there. The scan flop is the block's own SDFHx1, and the clock gate the ICGx1 that heads the
block's gated branches.


Number and spread
-----------------

The standard groups stand on three grids, one for each region with free rows, and each grid point
is moved to the nearest place within 10 um that has twice the group's row length free within 3 um,
one span long enough for its widest cell, and no overflow of the start's global route within 6 um
(``congestion_post_repair.rpt`` of release 1.0, which ECO 1 did not route again), since a spare's
pins are hard to reach under a crowded route. A clearance of 10 um moved the field's groups out of
reach of the field's east strip. A point inside a keep-clear box gets no group. Where no place
within 10 um is clear of overflow, the group takes the place with the least, and the stage names it.

==============  ===================================  =====================  ======
Region          x (um)                               y (um)                 Groups
==============  ===================================  =====================  ======
south band      14 to 291, every 27.7                16                     11
west strip      4.5                                  51 to 187, every 34    5
field           66, 91, 116, 142                     49 to 196, about 30    22
==============  ===================================  =====================  ======

A point of the field grid reaches a free site 17.6 um away in x and 15 um in y, 23.1 um in all, and
a point of the south band 13.9 and 18 um, 22.7 um in all, which leaves a few um for the move of a
point and for the group's own extent within the 25 um target. The three control groups stand at
10 and 2 um below and 14 um above the centre of ECO 1's registers (x 3.5, y 34 um, where the
register slave and the status unit meet the west strip). There are 38 standard and 3 control
groups, 1,100 cells, 1.0% of release 1.1's 107,552 cells.


Where no spare stands
---------------------

A spare takes only sites under fill or decap cells, or empty sites, and keeps one site free on each
side for the router's pin access. No spare stands:

* in the keep-out or its 2 um halo (79.56 to 123.56 by 28.76 to 72.76 um);
* in channels 1 to 3, whose rows are the only sites beside the pins of the macros on either side,
  for the bank registers, the SRAM input hold buffers and the macros' last clock buffers, which a
  later fix of an SRAM path in the base layers would need;
* in the 6 um strips where the bank registers of W1, W2 and E1 stand beside their macros' pins;
* within 1 um of a macro;
* on the assigned site of a slice register (``slice_sites.tsv`` of release 1.0's placement), so
  that the slice check holds unchanged;
* within 1.08 um, or one row above or below, of a clock-tree cell (a cell that drives a clock net),
  so that the tree's pin access and its wires are not disturbed.


Ties, clocks and scan
---------------------

Each group has one tie-low cell, and every input of every spare of the group is on its net
(``spare_gNN_tie_lo``), so that no spare input floats. The spare flops' clock, data, scan input and
scan enable and the spare clock gate's clock, enable and test enable are among them, so no spare
flop or clock gate is on the clock tree or in a scan chain, and none of them ever switches. The
tie-high cell of a group drives nothing and serves a later change that needs a 1. No spare output
is connected. Spares and tie nets are set dont_touch in the database, so that no later repair
removes or resizes them.

A later metal-only change that uses a spare flop:

1. cuts the flop's clock pin from the tie net and joins it to the nearest pin of an ungated net of
   its clock (a net that the clock reaches through buffers and inverters only), a clock gate's
   clock input included; at the east end of the south band every nearby register is gated, and a
   register's leaf would be 43 to 69 um away where such a pin is 22 to 37 um away. The spare report
   gives each group's distance to the nearest such pin. A flop so clocked is among the block's
   earliest ``clk`` pins (about 124 ps at FF, against up to about 195 ps at the deepest gated
   register in the trial of ``runs/spare_1.rst``), so a short path from it into a gated register
   needs its hold checked;
2. cuts the scan input and scan enable from the tie net, and stitches the flop into the nearest of
   the shortest chains of its clock (``axil_clk`` flops on chain 0), between two flops of that chain
   at its place from west to east, as ECO 1 did; its scan enable joins that chain's enable net;
3. takes its data from a spare gate or from the logic, and leaves the tie net on every pin it does
   not use;
4. renames the flop to the name of the RTL register that it implements, since the equivalence
   check pairs registers by name.

Its equivalence then rests on the new RTL, and its chains on the scan check.


Names
-----

Every spare and tie cell is named ``spare_gNN_FUNCTION_K`` (``spare_g07_nand2_2``), with the group
number NN and the cell's number K within its function, and the tie net is ``spare_gNN_tie_lo``.
Groups 01 to 03 are the control groups. A metal-only change lists the spares with the pattern
``spare_*``.


Targets
-------

Each target is measured by ``make spare_report`` on the routed DEF, and each has a bad input on
which the script fails (``make bad_spare_report``).

=======================================  ================================================
Target                                   Measure
=======================================  ================================================
about 1% of the routed cells             spare cells over release 1.1's cells, 0.8 to 1.5%
every free site within 25 um of a group  distance from a free row site outside the macros
                                         and the keep-out to the nearest spare cell
ECO 1 again in metal within 40 um        spares of each function within 40 um of a
                                         register that ECO 1 changed, against ECO 1's
                                         added cells of that function
no floating input, none on the tree      every spare input on its group's tie net, no
or in a chain                            spare output connected, no spare on a clock net
keep-clear boxes                         no spare in any box of the list above
=======================================  ================================================

The reach target and the keep-clear list conflict in channels 1 to 3, which are 10 um wide and run
169 um between two stacks up to the north edge. The list gives way nowhere, because a group in a
channel would take the sites beside the SRAM pins that the hold buffers and bank registers need.
The channels' free sites beyond 25 um of the south band's groups are therefore the target's miss,
listed in signoff/pending (``spare_reach``) with its figure. A fix in a channel takes a buffer and
the cells of the south band's group below it. The wire to the top of channel 3 is about 140 um, at
which an SDFHx1 output nears the slew limit at SS without the buffer.


Metal-only change
-----------------

A change that uses the spares keeps every cell, fill and tap in its place: it removes the tie
connections it needs, connects the spares' pins to the logic, destroys the wires of the nets whose
pins changed, and routes them incrementally, as the stage itself routed the tie nets. Fill and taps
of the new base are final, and no later change needs to move them. The router also moves the wires
of neighbouring nets where the new pins need room, by a few um, so the stage counts the start's
nets whose wires changed and the clock nets among them, and the sign-off's frozen check bounds the
rerouted nets.


Results
-------

The released layout (``runs/spare_1.rst``) holds 41 groups, 38 standard and 3 control, with 1,100
cells, 1.02% of release 1.1's cells. Every free site of the west strip, the south band and the field
lies within 25 um of a spare (24.8 um at most), and 3.3% of the channels' sites, 84.25% in all.
Within 40 um of ECO 1's registers stand 201 spares, which cover each of the 21 functions of its
added cells. Every spare input is tied, no spare output is connected, and the chains are release
1.1's flop by flop. The stage moved the wires of 212 start nets, one of them a clock net by
0.25 um, and the sign-off kept release 1.1's placement and clock tree and its setup and hold
(+28.1 ps at SS, +6.7 ps at FF, ``runs/signoff_10.rst``). A trial change on a copy wired every
spare output and routed it with 0 violations, and a spare flop clocked by the rule above met setup
and hold. doc/spare.png marks the groups on the layout, and doc/spare_report.txt is the report.
