Chip integration
================

``mle`` is delivered as a flat hard macro, placed 16 times on the chip. The NoC bridges abut its
west edge (stream input) and east edge (stream output), and the register fabric reaches its west
edge from far away. The ports and their behaviour are specified in interface.rst, the layout in
plan.rst.


Views
-----

``make views`` writes the hand-off views of the final layout to ``build/views/`` and reads each one
back. It takes the layout as it stands and never rebuilds it. ``make signoff`` runs it after the
layout and the sign-off.

================================  ==============================================================
File                              Content
================================  ==============================================================
``mle.gds``                       routed layout as the flow merges it with the standard cells
``mle.lef``                       outline, pins, and one obstruction over the whole outline on
                                  each of M1 to M9
``mle_ss.lib``, ``mle_ff.lib``    timing models in ``func`` mode at SS (0.63 V, 100 C) and FF
                                  (0.77 V, 0 C)
``mle_ss.spef``, ``mle_ff.spef``  parasitics of the routed layout
``mle.v``                         final netlist without fill, tap and decap cells
``mle_physical.v``                final netlist with every cell and the supply connections
``sdc/``                          ``func.sdc``, ``shift.sdc`` and ``flow.sdc``
================================  ==============================================================

The kit has no layout of ``fakeram_256x128``, so its 18 placements are empty cells in the GDS, and
the chip merges the SRAM's own layout. The abstract covers the keep-out square too, so the chip
must cut the monitor's site out of it. The kit's RC rules hold one corner, and both SPEF files come
from the same extraction.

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
         side and layer, the supply pins' M9 shapes, all against the DEF, and an
         obstruction on every layer that has metal in the DEF
Liberty  OpenSTA on a wrapper netlist: setup and hold slack at every port,         8 ps
         against the block's own from ``mle.v``, the SPEF and the same SDC
SPEF     OpenSTA, read onto ``mle.v``: loaded nets without full parasitics         0
=======  ========================================================================  ==============

Both sides of the timing comparison take the port delays from the edges at the clock ports, because
the wrapper has no register to refer to. The limit allows for two timers: the model is written by
the router's timer and read by OpenSTA, and their delay calculation differs by up to 5 ps on the
ready and valid outputs behind the reset synchronizers. The reset ports are shown but not held to
the limit. A driver without a load (an unread input, a spare tie cell, an unused adder output) has
no wire, and is not counted in the SPEF check. ``make bad_inputs`` runs each read-back on a faulty
copy of its view.

On the layout of ``runs/route_3.rst`` the views are not complete. The extraction refuses the
layout's shorts, so there is no SPEF and no timing model. The GDS check finds 48 shapes on M6 and
92 on M7 in the keep-out square, where the router gave up, and the placement blockages on layer
31/0, which is not in the kit's layer table. The abstract passes. The timing and SPEF read-backs
were run on the parasitics of the sign-off's own extraction of the same layout:

==================================  ===============  ===============
Figure                              SS               FF
==================================  ===============  ===============
Largest model difference            4.9 ps           3.1 ps
Loaded nets without parasitics      0 of 111,388     0 of 111,388
Drivers without a load              89               89
==================================  ===============  ===============

None of these views is fit for the chip yet. The SRAM macro has only a typical timing model, which
the models derate as the sign-off does, so figures that depend on it are estimates.

==============================  ========================================================
Figure                          Value
==============================  ========================================================
Width x height                  304.67 x 203.04 um (fixed at RTL freeze)
Cell count, routed              105,355 (fill, taps and end caps left out)
Power at the workload           150.8 mW (typical corner)
``clk`` insertion delay         332 ps at SS, 241 ps at TT, 191 ps at FF (mean)
``axil_clk`` insertion delay    315 ps at SS, 233 ps at TT, 183 ps at FF (mean)
==============================  ========================================================

The figures come from the routed layout of ``runs/route_3.rst`` and its sign-off
(``runs/signoff_2.rst``).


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

=====================  ===============  ===========  ============  ===================  ========
Ports                  Clock            Input (max)  Output (max)  Driver               Load
=====================  ===============  ===========  ============  ===================  ========
``s_axis_*``           ``clk``          320 ps       320 ps        BUFx2_ASAP7_75t_R    4 fF
``m_axis_*``           ``clk``          285 ps       285 ps        BUFx2_ASAP7_75t_R    4 fF
``s_axil_*``           ``axil_clk``     710 ps       710 ps        BUFx2_ASAP7_75t_R    8 fF
``clk``, ``axil_clk``                                              BUFx4_ASAP7_75t_R
all, ``shift`` mode    both             3.0 ns       3.0 ns        BUFx2_ASAP7_75t_R    4 fF
=====================  ===============  ===========  ============  ===================  ========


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

The block has no cells and no fill in the square, and is to have no wiring of its own there on any
layer, M1 to M9 (the first routed layout still has wires there, where the router gave up). Its
placement blockage and its routing blockage on M1 to M7 extend 2 um around the square. The M8 and
M9 mesh of the block stops at the square's edge, which leaves an opening through which the
monitor's supply and signals can leave upwards. The LEF shows the square free of obstruction on
every layer. The chip places the monitor in the square as an instance that overlaps the block's
outline there, and connects it through the opening. The block's sign-off runs without the monitor.


Power
-----

``VDD`` and ``VSS`` are the M9 straps of the block's mesh, 1.6 um wide in pairs at a pitch of
10.8 um, over M8 straps of the same width at 21.6 um. The block is signed off with its supply fed at
points 43.2 um apart in both directions, which stand for the crossings of the chip's top-level
grid: the columns of each net lie on its M9 straps (``VDD`` at x = 25.2 + 43.2k um, ``VSS`` at
x = 1.0 + 43.2k um) and the rows on its M8 straps, so every point is a crossing of the block's mesh.
signoff/power_sources.toml lists them. The chip must feed the block at least at these points, or
the block's drop figure does not hold.

The block's static drop is at most 3% of the supply on each net, measured from those feed points,
with each SRAM at 2 mW and the rest at the power of the sustained workload. Drops in a hierarchy
add. The chip's own grid, from its supply to the feed points, therefore needs a share of its own
within the chip's total budget. The block's 3% is its whole share, and the chip must not count on
any margin from it.

==============================  ===============
Figure                          Value
==============================  ===============
Block power at the workload     150.8 mW (typical corner)
Static drop, ``VDD``            4.35% (over the 3% limit)
Static drop, ``VSS``            2.61%
==============================  ===============


Scan
----

The block is full scan with 16 chains. Chain k runs from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge. Chain 0 holds the ``axil_clk`` registers and chains 1 to 15 the
``clk`` registers, and no chain mixes clocks. ``test_mode`` and ``scan_en`` are 1 for shift, and
both clocks run at 10 ns. Clock gates are transparent while ``scan_en`` is 1. ``scan_out`` is held
at 0 while ``test_mode`` is 0, so the chip may leave the scan outputs unconnected in functional use.

==================  ===============
Chain               Length (flops)
==================  ===============
0 (``axil_clk``)    81
1 to 15             1,417 or 1,418
==================  ===============
