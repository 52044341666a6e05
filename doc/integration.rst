Chip integration
================

``mle`` is delivered as a flat hard macro, placed 16 times on the chip. The NoC bridges abut its
west edge (stream input) and east edge (stream output), and the register fabric reaches its west
edge from far away. The ports and their behaviour are specified in interface.rst, the layout in
plan.rst.


Views
-----

``make views`` writes the hand-off views of both releases and reads each one back: those of release
1.0's final layout to ``build/views/``, and those of release 1.1, the layout of ECO 1, to
``build/eco1/views/``. ``make fast_views`` writes those of the 1.5 GHz grade to
``build/fast/views/``, with the grade's constraints, and ``make spare_views`` those of release 1.3,
the layout with spare cells (spare.rst), to ``build/spare/views/``, and ``make eco2_views`` those of
release 1.4, ECO 2 (eco2.rst), to ``build/eco2/views/``. They take the layouts as they
stand and never rebuild them. ``make signoff`` runs them after each layout and its sign-off. Both
releases and the grade have the same outline, pins, keep-out and supply grid, so the abstracts
differ only inside the obstructions; ``make fast_lef_same``, ``make spare_lef_same`` and ``make
eco2_lef_same`` hold the grade's and releases 1.3's and 1.4's abstracts to release 1.1's size and to
each pin's direction, use and shapes.

================================  ==============================================================
File                              Content
================================  ==============================================================
``mle.gds``                       routed layout as the flow merges it with the standard cells
``mle.lef``                       outline, pins, and obstructions that leave the keep-out open
                                  as given below
``mle_ss.lib``, ``mle_ff.lib``    timing models in ``func`` mode at SS (0.63 V, 100 C) and FF
                                  (0.77 V, 0 C)
``mle_ss.spef``, ``mle_ff.spef``  parasitics of the routed layout
``mle.v``                         final netlist without fill, tap and decap cells
``mle_physical.v``                final netlist with every cell and the supply connections
``sdc/``                          ``func.sdc``, ``shift.sdc`` and ``flow.sdc``
================================  ==============================================================

The kit has no layout of ``fakeram_256x128``, so its 18 placements are empty cells in the GDS, and
the chip merges the SRAM's own layout. The kit's RC rules hold one corner, and both SPEF files come
from the same extraction.

The abstract obstructs the whole outline on each layer that the block uses, except at the keep-out:

==========================  ======================================================================
Layers                      Obstruction
==========================  ======================================================================
M1 to M7                    the outline less the 40 x 40 um keep-out square; the 2 um halo around
                            the square is obstructed
M8, M9                      the outline less the 10.8 um mesh opening at the square's centre,
                            x 96.156 to 106.956 um and y 45.36 to 56.16 um
Threshold-voltage implants  the whole outline
==========================  ======================================================================

The halo is obstructed because the chip reserved only the square. The halo is the block's own
clearance, so the chip is offered the same site whatever halo the layout keeps, and the chip's
wires in the square stay at least 2 um from the block's. The mesh runs over the rest of the square,
so the monitor's supply and signals reach the chip's upper layers only through the opening. Both
openings are placed by the keep-out's definition (centre at W/3, H/4 of the outline), because the
final DEF keeps no routing blockage to take them from.

Each timing model is written from ``mle.v`` and the SPEF of its corner in a session of its own,
because with both corners loaded the fast model takes the slow clock-to-output delays. The
constraints are ``func.sdc`` without its ``set_driving_cell`` lines, since the model would
otherwise count the clock port's driver into every arc, and both clocks keep their periods and
edges. The arcs count from the edge at the block's clock port, so they include the insertion delay
given below. Setup and hold arcs already hold the block's derates for on-chip variation. Clock to
output arcs are written without them and must be derated at the chip like any cell. The bound of
one clock period that the block puts on each reset port is a ``set_max_delay`` and is not in the
model.

=======  ========================================================================  ==============
View     Read back with, and checked for                                           Limit
=======  ========================================================================  ==============
GDS      KLayout: top cell ``mle`` alone, shapes on M1 to M9 and V1 to V8, no      none missed
         layer outside the kit's layer table, no shape on M1 to M7 in the
         keep-out square, ``VDD`` and ``VSS`` labelled on M9 pins
LEF      OpenROAD with the technology LEF: class and size, each signal pin's       exact
         side and layer, the supply pins' M9 shapes, all against the DEF, an
         obstruction on every layer that has metal in the DEF, no obstruction
         over the keep-out square on M1 to M7 or over the mesh opening on M8
         and M9, the rest of the outline obstructed on each, and every
         blockage of the DEF over the square covering all of it
Liberty  OpenSTA on a wrapper netlist: setup and hold slack at every port,         3 ps
         against the block's own from ``mle.v``, the SPEF and the same SDC
SPEF     OpenSTA, read onto ``mle.v``: loaded nets without full parasitics         0
=======  ========================================================================  ==============

Both sides of the timing comparison take the port delays from the edges at the clock ports, because
the wrapper has no register to refer to. The model is written by the router's timer and read by
OpenSTA. The router's timer would by default take two inputs of a gate that share one net as
switching together, which the sign-off does not, so the model session times them one at a time. With
that default the models read hold up to 8.4 ps short at the ready and valid outputs behind the reset
synchronizers. The limit leaves room for the tables' interpolation. The reset ports are shown but
not held to the limit. A driver without a load (an unread input, a spare tie cell, an unused adder
output) has no wire, and is not counted in the SPEF check. ``make bad_inputs`` runs each read-back
on a faulty copy of its view.

On both releases' layouts every view is built and every read-back passes (``runs/views_1.rst``):

==================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                              1.0 SS      1.0 FF      1.1 SS      1.1 FF      1.5 GHz SS  1.5 GHz FF
==================================  ==========  ==========  ==========  ==========  ==========  ==========
Largest model difference            1.3 ps      0.6 ps      1.3 ps      0.6 ps      0.9 ps      0.4 ps
Ports compared                      405         405         405         405         405         405
Loaded nets without parasitics      0           0           0           0           0           0
==================================  ==========  ==========  ==========  ==========  ==========  ==========

The 1.5 GHz grade's figures are those of its layout in ``runs/fast_3.rst``, whose abstract has
release 1.1's size and every one of its 409 pins with the same shapes. Release 1.3's views read back
as release 1.1's, 1.3 ps at SS and 0.6 ps at FF over 405 ports with no loaded net left without
parasitics, and its abstract equals release 1.1's in size and pins (``runs/spare_1.rst``).
Its spare cells drive nothing, so they appear in ``mle.v`` with their tie nets and change no arc
of the models. Release 1.4's views read back alike, 1.3 ps at SS and 0.6 ps at FF over 405 ports
with no loaded net left without parasitics, and its abstract equals release 1.1's
(``runs/signoff_12.rst``).

The GDS has no shape on M1 to M7 in the keep-out square and no layer outside the kit's table, and
the abstract leaves the square open on M1 to M7 and the mesh opening open on M8 and M9. The SRAM
macro has only a typical timing model, which the models derate as the sign-off does, so figures that
depend on it are estimates. The views are those of the signed-off layout.

==============================  ====================================  ====================================
Figure                          1.41 GHz (release 1.0)                1.5 GHz grade
==============================  ====================================  ====================================
Width x height                  304.67 x 203.04 um (fixed at RTL      the same
                                freeze)
Cell count, routed              107,518 (fill, taps and end caps      106,610
                                left out)
Power at the workload           145.2 mW (typical corner)             152.7 mW
``clk`` insertion delay         264 ps at SS, 199 ps at TT, 163 ps    296 ps at SS, 214 ps at TT, 170 ps
                                at FF (mean)                          at FF
``axil_clk`` insertion delay    249 ps at SS, 190 ps at TT, 158 ps    285 ps at SS, 211 ps at TT, 166 ps
                                at FF (mean)                          at FF
==============================  ====================================  ====================================

The figures come from the released layout of ``runs/route_5.rst`` and its sign-off
(``runs/signoff_4.rst``), and from the grade's layout of ``runs/fast_3.rst`` and its sign-off
(``runs/signoff_8.rst``). The grade's clock arrives about 32 ps later than release 1.0's at SS,
so a chip that takes either grade in the same place balances its tree to the grade it uses.
Release 1.3 has release 1.1's clock arrivals within 0.01 ps, 108,652 routed cells with its 1,100
spares, and 145.2 mW at the workload (``runs/signoff_10.rst``).

A fix found after the base layers are made is wired to release 1.3's spare cells in metal, as
spare.rst describes: the spares are the instances named ``spare_*``, all dont_touch in the
database, and the chip's own ECO flow lists them by that name.

Pins
----

=====  ============================================================  ==========
Side   Ports                                                         Layers
=====  ============================================================  ==========
West   stream input, AXI4-Lite, ``axil_clk``, ``axil_rst_n``,        M4, M6
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``
East   stream output, ``scan_out[15:0]``                             M4, M6
South  ``clk``, ``rst_n``                                            M5
North  none
Top    ``VDD``, ``VSS``                                              M9
=====  ============================================================  ==========

The exact pin positions are in the LEF.

The delays are the external part of each path, counted from the edge of the port's clock at the
block's clock port. Every minimum delay is 0.

==================================  ================  ===========  ============  ===================  ========
Ports                               Clock             Input (max)  Output (max)  Driver               Load
==================================  ================  ===========  ============  ===================  ========
``s_axis_*``                        ``clk``           320 ps       320 ps        BUFx2_ASAP7_75t_R    4 fF
``m_axis_*``                        ``clk``           285 ps       285 ps        BUFx2_ASAP7_75t_R    4 fF
``s_axil_*``                        ``axil_clk``      710 ps       710 ps        BUFx2_ASAP7_75t_R    8 fF
``clk``, ``axil_clk``                                                            BUFx4_ASAP7_75t_R
all but ``test_mode``, ``scan_en``  both (``shift``)  3.0 ns       3.0 ns        BUFx2_ASAP7_75t_R    4 fF
==================================  ================  ===========  ============  ===================  ========


Clocks
------

The chip supplies ``clk`` at 709 ps and ``axil_clk`` at 1,418 ps, divided from the same source, so
that every rising edge of ``axil_clk`` coincides with a rising edge of ``clk``. The block has no
synchronizers between them and times every crossing as one ``clk`` period. The chip must deliver the
two clocks to the block's ports with aligned edges. Any skew between the two ports adds to the
crossing paths and is covered only by the block's clock uncertainty (21 ps setup, 8 ps hold).
Inside, the ``axil_clk`` tree is delayed at its root to match the mean ``clk`` latency.

In ``shift`` mode both clocks run at 10 ns.


Reset sequencing
----------------

Both resets are active low and may be asserted asynchronously, alone or together. Each must be held
for the minimum length given in interface.rst while its clock runs. The stream peers must be reset
with ``rst_n`` and the AXI4-Lite master with ``axil_rst_n``. The release order is free.

After power-up, both resets are asserted together, which also clears the command state of both
domains. After their release the host loads the coefficient packet, waits for STATUS.COEF_VALID,
writes CTRL with ENABLE = 1 and the loop length, and starts sending points. After a core reset alone
the coefficients must be loaded again. After an AXI4-Lite reset alone, ENABLE must be written again
before queued batches start.

In ``test_mode`` the synchronizers are bypassed and the reset ports act directly.


Keep-out
--------

A 40 x 40 um square centred at (W/3, H/4) from the block's south-west corner is reserved for the
chip's thermal and supply monitor. At the frozen outline it spans x 81.56 to 121.56 um and
y 30.76 to 70.76 um.

The block has no cells, no fill and no wiring of its own on M1 to M7 in the square. Its placement
blockage and its routing blockage on M1 to M7 extend 2 um around the square, so the monitor's own
shapes up to the square's edge keep their spacing to the block. The block's supply mesh on M8 and
M9 runs on over the square, except for one opening reserved for the monitor's connections:

==========================  ===================================================  ==========
Opening                     Place (block coordinates)                            Layers
==========================  ===================================================  ==========
monitor connections         10.8 x 10.8 um at the square's centre,               M8, M9
                            x 96.16 to 106.96 um, y 45.36 to 56.16 um
==========================  ===================================================  ==========

The monitor's supply and signals leave the square upwards through this opening, and the chip's
wiring above M9 reaches them there. The chip places the monitor in the square as an instance that
overlaps the block's outline, with its own wiring on M1 to M7 inside the square and through the
opening on M8 and M9. The block's sign-off runs without the monitor.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the block's mesh, 1.6 um wide in pairs at a pitch of
10.8 um, over M8 straps of the same width at 10.8 um. The mesh runs on over the keep-out, except for
the opening given above. The block is signed off with its supply fed at
points 43.2 um apart in both directions, which stand for the crossings of the chip's top-level
grid: the columns of each net lie on its M9 straps (``VDD`` at x = 25.2 + 43.2k um, ``VSS`` at
x = 1.0 + 43.2k um) and the rows on its M8 straps (``VDD`` at y = 14.2 + 43.2k um, ``VSS`` at
y = 11.6 + 43.2k um), so every point is a crossing of the block's mesh.
signoff/power_sources.toml lists them. The chip must feed the block at least at these points, or
the block's drop figure does not hold.

The block's static drop is at most 3% of the supply on each net, measured from those feed points,
with each SRAM at its Liberty power for the workload plus 2 mW (5.9 mW in all) and the rest at the
power of the sustained workload. Drops in a hierarchy
add. The chip's own grid, from its supply to the feed points, therefore needs a share of its own
within the chip's total budget. The block's 3% is its whole share, and the chip must not count on
any margin from it.

==============================  ===============
Figure                          Value
==============================  ===============
Block power at the workload     145.2 mW (typical corner), 106.6 mW of it in the SRAMs
Static drop, ``VDD``            2.26% (15.8 mV)
Static drop, ``VSS``            1.51% (10.5 mV)
==============================  ===============


Scan
----

The block is full scan with 16 chains. Chain k runs from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge. Chain 0 holds the ``axil_clk`` registers and chains 1 to 15 the
``clk`` registers, and no chain mixes clocks. ``test_mode`` and ``scan_en`` are 1 for shift, and
both clocks run at 10 ns. ``scan_en`` changes only while both clocks are stopped, at least one shift
period (10 ns) before the next clock edge. Clock gates are transparent while ``scan_en`` is 1.
``scan_out`` is held at 0 while ``test_mode`` is 0, so the chip may leave the scan outputs
unconnected in functional use.

==================  ===============
Chain               Length (flops)
==================  ===============
0 (``axil_clk``)    81
1 to 15             1,417 or 1,418
==================  ===============
