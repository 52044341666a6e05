First detailed route
====================

The global-routed database of the crossbar netlist (commit 293c931, flow of commit 0c45890, eight
threads) went through detailed routing, fill, the final report and the GDS merge, to see whether a
layout that still overflows at global route can be routed and finished at all. The global route had
105,737 tracks of overflow, setup -326 ps and hold -20 ps, and 107,041 cells less taps and end caps.

The router gave up after 266 s and three rounds. Its first round left 544,787 violations and the
last 317,494, nearly all shorts, end-of-line keep-outs and cut spacing on M2 to M7:

::

    [WARNING DRT-9910] 317494 violations are left after 3 rounds; this layout does not close.
    [INFO DRT-9984] Why: 114722 nets met in far more places than rounds can part.
      8297 at ( 76.31 73.65 ) - ( 78.85 78.83 ): more nets than tracks
      6157 at ( 75.89 25.78 ) - ( 79.57 28.71 ): more nets than tracks

The worst places are the west corners of the keep-out's halo, above and below it, where every net of
the three columns that the square cuts (lane 1, lane 2, add/subtract unit 0) turns to get around it.
Fill placed 122,439 cells. The final report wrote the final database, DEF and netlist and then
stopped on extraction, which refuses a layout with shorts (RCX-0577, 24,765 faults), so no SPEF
exists. The GDS merge ran on the DEF in 22 s (281 MB).

============================  ===============
Figure                        route_1
============================  ===============
global-route overflow         105,737 tracks
violations after round 1      544,787
violations at the end         317,494
nets in conflict              114,722
detailed route time           266 s
extraction                    refused (shorts)
============================  ===============

The layout cannot be signed off in this state, and detailed routing cannot mend it: the field needs
fewer wires, or more room, before the router sees it. The flow now routes and finishes whatever the
overflow, so that every run reaches a DEF and a GDS and its violation count is recorded, and the
final stage fails while extraction refuses the layout.
