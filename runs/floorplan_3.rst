Bits above the keep-out only
============================

This tries the plan's lever of a band under the keep-out that carries through wiring alone. On the
floorplan of ``runs/floorplan_2.rst`` the bit-to-height map started at the first row above the
square's halo (y 72.9 um) in every column, so no bus and no scripted register used the band, and
the 384 bits shared 130 um of height instead of 159 um.

=====================================  =============  =============
Figure                                 floorplan_2    floorplan_3
=====================================  =============  =============
placed setup WNS / TNS (SS)            -49.7 / -747   -51.8 / -3,474 ps
setup WNS, first global route (SS)     -475 ps        -400 ps
hold WNS, first global route (FF)      -69 ps         -17 ps
global-route overflow                  15,589         62,096
=====================================  =============  =============

=====================================  =============  =============
Region (horizontal / vertical)         floorplan_2    floorplan_3
=====================================  =============  =============
band under the keep-out                2,522 / 5      0 / 0
field above the keep-out               915 / 5        20,977 / 1,423
field east of the keep-out             2,872 / 3,798  11,697 / 5,079
over E1 and E2                         4,208 / 209    4,363 / 830
=====================================  =============  =============

The band cleared, and the rows above the square took four times the overflow it gave up: every
column's registers and its buses were packed into 80% of the height, and the field above the
square, 71% full before, could not carry them. The map was put back to skip only the square's rows,
with bits 0 to 68 below it. The same happened on the earlier floorplan when the band held fewer bits
(``runs/route_3.rst``).
