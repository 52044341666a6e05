fast_2: price of speed and routed repair
========================================

The grade's first two measures on the study's netlist (runs/fast_1.rst), the whole layout again
from the floorplan (commit 9d0f701 with ``tools/fast_floorplan.tcl``, eight threads):

- The router prices 1% of the period at 10% of cell area, set in the grade's floorplan hook and
  kept by the database for every stage. Each repair of the study had stopped with about
  17,000 um2 free while the clock was missed.
- After release 1.0's routed ECO, the router's routed repair (``tools/fast_route_eco.tcl``), with
  aims of 5 ps of setup and 5 ps of hold.

A first try set the price through the environment, which the router does not read: its placement
repeated the study's to the picosecond and it was stopped.

Flow figures
------------

==============================  ===============  ===============
Stage                           fast_1 (study)   fast_2
==============================  ===============  ===============
placement, setup WNS            -62.4 ps         -33.0 ps
after the clock tree's repair   taken back       taken back
global route, after its repair  -105.4 ps        +2.4 ps
routed, before any ECO          n/a              -8.3 / -37.3 ps
after release 1.0's ECO         -27.9 ps         +11.2 ps (569 cells swapped)
after the routed repair                          +11.2 ps, hold +5.7 (4 cells)
router violations               0                0
global-route overflow           1,326            1,355
routed cells                    110,439          106,915
SLVT                            21.2%            19.5%
==============================  ===============  ===============

The price of speed closed the add/subtract class before routing: the global route's repair sized
27,182 cells (15,630 of them to another threshold), buffered 2,497 nets and took out 1,251 buffers,
and the routed layout holds 3,357 fewer hold buffers (5,636 against 8,993).

Sign-off
--------

``signoff run signoff/mle_fast.toml --only slack,electrical,clocks``: all three pass. Power and the
static drop were not run on this layout, which fast_3 replaced; the grade's are in
``runs/signoff_8.rst``.

======================  ==========  ==========  ==========
Figure                  SS          TT          FF
======================  ==========  ==========  ==========
setup, func             +17.2 ps    +139.3 ps   +175.5 ps
hold, func and shift    +5.8 ps     +7.6 ps     +5.5 ps
setup, shift            +3.56 ns    +3.66 ns    +3.72 ns
port-register skew      12.2 ps     10.0 ps     8.2 ps
======================  ==========  ==========  ==========

Clock slew 46.3 ps at most, and no pin over the 320 ps slew limit. Release 1.0's ECO still swapped
clock buffers on failing paths here, which the review's W1 and W2 (doc/design_review.rst) showed to
move port registers and SRAM clocks on the study; that is mended in fast_3.
