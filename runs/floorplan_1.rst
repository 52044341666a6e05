West stacks back to back
========================

The layout of ``runs/route_3.rst`` overflowed by 77,223 tracks inside a compute field 79.2 um wide,
with the keep-out in it, a blocked sliver of 14.3 um between W2 and the halo, and 76% of its rows
taken by the units before repair buffers. W1 was turned to face the west strip (R0) and W2 to face
the field (MY), back to back. Channel A and the sliver go, W1's bank registers move into the west
strip and W2's into a 6 um strip at the field's west edge, and the field runs from 48.44 to
142.63 um (94.2 um). Nothing else changed: eight threads, the frozen netlist, run to global route.

=====================================  =============  =============
Figure                                 route_3        floorplan_1
=====================================  =============  =============
placed setup WNS / TNS (SS)            -17.7 / -58    -30.0 / -327 ps
setup WNS, first global route (SS)     -336 ps        -656 ps
hold WNS, first global route (FF)      -79 ps         -110 ps
global-route overflow                  77,223         14,450
cells after global route               105,355        106,273
=====================================  =============  =============

Overflow by region after the repair at global route, in tracks (horizontal / vertical):

=====================================  =================
Region                                 floorplan_1
=====================================  =================
band under the keep-out                1,110 / 13
field above the keep-out               643 / 0
field west of the keep-out             194 / 177
field east of the keep-out (passage)   1,721 / 5,619
over E1 and E2                         4,461 / 343
elsewhere                              77 / 94
=====================================  =================

The band under the keep-out, which carried 21,826 tracks of overflow before, is nearly clear: the
field west of the square now has 31 um of tapped rows, and the columns there hold their low bits
without crossing the square. What is left lies at the field's east edge. The vertical overflow sits
in the 19 um passage between the halo and E1, where the low bits of the buses climb from the band to
the macros' pin heights (``GRT-9011`` tightest area at (142.5, 85.5) um, 170% of what detailed
routing can fill). The horizontal overflow sits over E1, where every bus from the east block leaves
M6 (the E1 and E2 cut at 82% of its M6 tracks). The placed slack is 12 ps worse than route_3's and
the first global route's 320 ps worse, on longer buses to the westmost lane; repair at global route
brings setup to -69 ps. Hold at FF stays at -110 ps on a scan input of an add/subtract unit, which
hold repair could not mend in that stage.
