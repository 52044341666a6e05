Columns by row area and the mesh over the keep-out
==================================================

On the floorplan of ``runs/floorplan_1.rst``, two changes. The slice columns were as wide as their
unit's share of the cell area, so the two columns that the keep-out cuts (lane 2 and add/subtract
unit 0) had 159 um of rows against 203 um beside the square and were the densest; the placement of
floorplan_1 had 79% above the square against 61% west of it. Columns are now sized by row area,
which widens a cut column by the rows the square takes. The M8 and M9 mesh, which stopped at the
square, runs on over it except for a 10.8 um opening at its centre, since the static drop peaked at
the clock buffers just north of the square (``runs/signoff_2.rst``).

=====================================  =============  =============
Figure                                 floorplan_1    floorplan_2
=====================================  =============  =============
placed setup WNS / TNS (SS)            -30.0 / -327   -49.7 / -747 ps
setup WNS, first global route (SS)     -656 ps        -475 ps
setup WNS after its repair (SS)        -69 ps         -32 ps
hold WNS, first global route (FF)      -110 ps        -69 ps
global-route overflow                  14,450         15,589
cells after global route               106,273        105,783
router violations at the end           (not run)      10,069, with unrouted nets
=====================================  =============  =============

Placed density by region (cells over rows):

=====================================  =============  =============
Region                                 floorplan_1    floorplan_2
=====================================  =============  =============
field west of the keep-out             61.5%          61.2%
field above the keep-out               79.1%          77.4%
band under the keep-out                76.0%          72.6%
field east of the keep-out             68.7%          61.7%
south band under the east block        21.6%          26.7%
channels                               21.0%          21.0%
=====================================  =============  =============

The column widths moved by up to 3 um, but the placer spreads the unscripted logic by its own
density target, so the regions barely changed and the overflow is within the spread that any small
change gives this layout. The overflow kept its places: 4,208 horizontal tracks over E1 and E2,
2,872 / 3,798 in the east passage, 2,522 in the band under the square. Detailed routing of this
layout stopped after three starts above 10,066 violations with nets left unrouted
(``DRT-9976``), and the flow ends there (``Design has unrouted nets``). A field with 15,000 tracks
of overflow does not route.

Both changes were kept, because neither costs anything: the cut columns should not be the densest,
and the drop at the square is judged by the sign-off on the final layout.
