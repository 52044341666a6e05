Placement repair and the wider supply mesh
==========================================

Placed timing of ``runs/route_2.rst`` was -486 ps at SS, against -35 ps. Global placement runs
without timing weights, and the flow repaired timing only after the clock tree, so the placed
netlist still had its synthesis sizes and no buffers on its long nets. The worst placed paths were
all inside the units:

::

    -485.9     7  lane t_q -> m_half_q
    -433.8    24  lane top_q -> carry_q
    -396.6   143  lane mul_y_q -> u_mul.row*_q
    -393.3   384  add/subtract s*_propagate -> r_q
    -367.8   728  sequencer adder_op_q -> add/subtract s*_sum

A setup repair after the placement's design repair and before detailed placement
(``flow/place_repair.tcl``) sizes, buffers and swaps Vt on these paths. It inserts about 7,500
buffers and removes about 4,300, and the SLVT share of the routed netlist rises from 11.6% to
16.6%. Placed WNS is now -17.7 ps, with -58 ps TNS.

The static drop of ``runs/signoff_1.rst`` (9.35% VDD, 5.12% VSS) was spread over the whole block.
The VDD feed columns stopped 42 um short of the east edge, and the mesh between the feed points had
1.0 um straps at 0.4 ohm a square. The feed columns of each net are now centred on the block
(``scripts/power_sources.py``), and M8 and M9 straps are 1.6 um wide, M9 at 10.8 um. M7 and its vias
keep their places. Centring alone, on the old layout, took VDD from 9.35% to 7.05% (a sign-off run of
``ir`` alone).

Both changes move the placement (the placer's routability estimate reads the mesh), so the layout
is a new draw of the same congested field. One intermediate layout had the placement repair and the
old mesh. A mesh with M8 at 10.8 um too was tried first and left unrouted nets, which stop the flow
before its final stage, so M8 keeps its 21.6 um pitch.

=====================================  =============  ==============  =============
Figure                                 route_2        repair only     route_3
=====================================  =============  ==============  =============
placed setup WNS (SS)                  -486 ps        -11.8 ps        -17.7 ps
placed setup TNS (SS)                  -433 ns        -0.04 ns        -0.06 ns
setup WNS, first global route (SS)     -418 ps        -375 ps         -336 ps
hold WNS, first global route (FF)      -122 ps        -54 ps          -79 ps
global-route overflow                  72,054         71,782          77,223
cells after global route               104,120        104,758         105,355
router violations at the end           178,426        191,264         257,115
extraction faults (final report)       18,613         19,599          22,843
=====================================  =============  ==============  =============

All three ran on eight threads from the frozen netlist. Cell counts leave out taps and end caps.
Global route now takes 90 s against 383 s, and detailed routing 9 minutes against 4.5. A clean
checkout of commit dd061b7 gave the same figures with ``make test``.

Every stack boundary and the cut through the keep-out stay inside their tracks (demand table of
``flow/route_demand.tcl``, upper part and band):

===========================  ======  ===============  ===============
Cut                          x (um)  Upper            Band
===========================  ======  ===============  ===============
W1                           23.4    745 (30%)        192 (10%)
W2                           55.3    1,681 (68%)      541 (27%)
field beside the keep-out    101.5   4,088 (54%)      1,381 (83%)
E1 and E2                    159.6   2,113 (86%)      1,317 (65%)
E3 and E4                    208.1   1,042 (42%)      883 (44%)
E5 and E6                    256.5   880 (36%)        302 (15%)
E7                           296.4   17 (1%)          128 (6%)
===========================  ======  ===============  ===============

Why the field does not route
----------------------------

The field between W2 and E1 is 79.2 um wide and holds 14,144 um2 of rows once the keep-out and its
halo are taken out. The three lanes (about 1,580 um2 each), the two add/subtract units (1,776 um2
each), the seven crossbar destinations (315 um2 each) and the crossbar's control fill 10,700 um2 of
it, 76%, before repair buffers. The rest of the block's rows, about 20,500 um2, hold about 5,800 um2.

The overflow of the intermediate layout (placement repair, old mesh), by region (tracks):

==========================================  ==========  ========
Region                                      Horizontal  Vertical
==========================================  ==========  ========
band under the keep-out (44 x 29 um)        21,826      427
over the keep-out (blocked on M1 to M7)     4,445       8,358
field above the keep-out                    5,622       3,300
band beside the keep-out                    5,665       377
east passage beside the keep-out            412         6,009
west passage beside the keep-out            17          762
elsewhere                                   3,569       901
==========================================  ==========  ========

The band under the keep-out holds bits 0 to 68 of the three columns that the square cuts. Their
1,231 nets to the rows above the square must leave the band sideways through the passages, and the
band carries them on top of its own logic and the buses. Two changes were tried at placement and
global route and dropped, because they raised the overflow of the first routes: fewer bits in the
band (the band's rows at 40% of the bit density above the square, 228,603 to 343,650 tracks) and
rows in the sliver west of the square (to 252,761). The field has no room for either. The next step
is a floorplan that takes a unit out of the field, and that change goes through the design review
first. The likeliest candidate is the logic of one add/subtract unit (1,776 um2) in the south band
under the east block, where placed cells fill 1,742 of 5,678 um2, with its two crossbar destinations
left in the field, because they select from all six read buses. About 1,150 operand and result wires
would then cross from the field into the band, against its 1,800 or so east-west tracks.
