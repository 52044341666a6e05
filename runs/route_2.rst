Layout of the frozen netlist
============================

This is the layout that the sign-off of ``runs/signoff_1.rst`` reads: ``make final`` on eight threads
from the frozen netlist (89,948 cells) with the flow of commit a245b71, 13 minutes from synthesis
to GDS. Against runs/route_1.rst it adds the sequencer's unit controls placed in their columns and a
buffer on each scan output, and global route repairs by sizing only.

=====================================  =============  =============
Figure                                 route_1        route_2
=====================================  =============  =============
placed setup WNS (SS)                  -766 ps        -486 ps
setup WNS, first global route (SS)     -326 ps        -418 ps
hold WNS, first global route (FF)      -20 ps         -122 ps
clock skew after the tree (setup)      130 ps         142 ps
global-route overflow                  105,737        72,054
cells after global route               107,041        104,120
router violations at the end           317,494        178,426
extraction faults (final report)       24,765         18,613
=====================================  =============  =============

Cell counts leave out taps and end caps. The flow's setup and hold figures at global route are taken
before that stage's sizing and hold repair; the sign-off's figures on the routed layout are in
runs/signoff_1.rst.

=================  ======  ==========
Stage              Time    Peak memory
=================  ======  ==========
floorplan          6 s     0.9 GB
placement          33 s    1.4 GB
clock tree         51 s    2.1 GB
global route       383 s   2.6 GB
detailed route     268 s   4.5 GB
fill and final     about 1 min, GDS merge 20 s
=================  ======  ==========

Every stack boundary and the cut through the keep-out are inside their tracks (demand table of
``flow/route_demand.tcl``, cuts at gcell edges):

===========================  ======  =====  ======  ======
Cut                          x (um)  Zone   Demand  Use
===========================  ======  =====  ======  ======
W1                           23.4    upper  728     30%
W2                           55.3    upper  1,737   71%
field beside the keep-out    101.5   upper  4,025   54%
field beside the keep-out    101.5   band   1,383   84%
E1 and E2                    159.6   upper  2,067   84%
E3 and E4                    208.1   upper  1,036   42%
E5 and E6                    256.5   upper  859     35%
E7                           296.4   upper  15      1%
===========================  ======  =====  ======  ======

The overflow is inside the field. The router's worst places are the corners of the keep-out's halo:

::

    [WARNING DRT-9910] 178426 violations are left after 3 rounds; this layout does not close.
      1953 at ( 124.55 70.33 ) - ( 127.21 77.36 ): more nets than tracks
      1317 at ( 77.65 73.48 ) - ( 82.41 75.05 ): more nets than tracks
      1183 at ( 120.56 25.84 ) - ( 124.64 27.63 ): more nets than tracks

The field holds about 72% of its rows in lanes, add/subtract units and crossbar, and the square with
its halo, closed to M1 to M7, cuts three of its five columns, so every vertical wire between bits 0 to
68 and the rest of those columns goes through the passages beside it. Placement settings could not
cure that: spreading, regions, other column orders, other bit maps and M1 routing were all tried and
judged over three placement seeds (overflow at the placement swings by a third between seeds). The
cure needs fewer wires in the field or more room for it: add/subtract units that read only the two
scratch banks, one coefficient bus instead of four, or a floorplan with a wider field.

The routed picture (doc/routed.png, from ``make pnr-picture``) shows wires across the keep-out
square: where it ran out of tracks the router left them over the routing blockage, as violations
among the count above.

The final report's extraction refuses the shorts, so the final stage fails after writing the final
DEF, netlist and GDS, which the sign-off reads. The slice check on the routed database passes (12,583
of 12,583 registers within 2 um of their sites), as do the floorplan check (0 of 12 missed) and the
scan shift check on the routed netlist (16 chains, 21,347 flops).
