Channels of 10 um
=================

After ``runs/floorplan_2.rst`` the overflow sat in the 19 um passage between the keep-out's halo and
E1 and over E1's west edge. The east channels were 15 um, set by a rule that rows beside a macro need
14 um for taps. In this flow the end caps are tap cells, so every row piece gets a tap at each end;
a floorplan with 10 um channels passed the floorplan check's tap test (3,416 row pieces, every site
within 30 um of a tap). A channel holds four macros' bank registers and hold buffers, about 500 um2
in 1,680 um2. At 10 um the east block is 15 um narrower, the field 109.2 um wide and its east
passage 34.1 um. Nothing else changed.

=====================================  =============  =============
Figure                                 floorplan_2    floorplan_5
=====================================  =============  =============
placed setup WNS / TNS (SS)            -49.7 / -747   -45.4 / -1,249 ps
setup WNS, first global route (SS)     -475 ps        -308 ps
setup WNS after its repair (SS)        -32 ps         -20 ps
hold WNS, first global route (FF)      -69 ps         -49 ps
hold WNS after its repair (FF)         -69 ps         +2.9 ps
global-route overflow                  15,589         1,681
cells after global route               105,783        106,726
router violations at the end           10,069         27
=====================================  =============  =============

=====================================  =============  =============
Region (horizontal / vertical)         floorplan_2    floorplan_5
=====================================  =============  =============
band under the keep-out                2,522 / 5      47 / 1
field above the keep-out               915 / 5        536 / 3
field west of the keep-out             282 / 617      4 / 6
field east of the keep-out             2,872 / 3,798  520 / 97
over E1 and E2                         4,208 / 209    453 / 0
=====================================  =============  =============

Placed density: 59% west of the keep-out, 71% above it, 38% under it, 67% east of it, 33% in the
channels. The E1 and E2 cut is still at 85% of its M6 tracks on average. The router came down to 27
violations in 20 minutes and kept them: nine M4 spacing faults and shorts at the seam between the
upper and lower macro of nine stacks (y 119.04 um, the lower macro's clock and enable pins against
the upper macro's first read pin and supply pin), and 18 at the keep-out halo's north-east corner.
The extraction of the final report refused the layout on those shorts (``RCX-0572``).

Sign-off of this layout, ``slack``, ``electrical`` and ``clocks`` only: setup at SS -232 ps on
132 of 46,110 endpoints (-9.7 ns in all), worst from a lane's product register to its carry
register, where the product register drives 33 fF with 430 ps of slew. Hold passes at FF and SS in
both modes. 108 pins are over the 320 ps slew limit at SS.

The next layout (``runs/route_4.rst``) opens a 0.96 um gap at the macro seam and keeps the stream
output pins inside the south band.
