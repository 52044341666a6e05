Layout with the SRAM supply straps and the routed ECO
=====================================================

This is the layout that ``make final`` builds from the frozen netlist on commit a039baf, on eight
threads. It keeps the floorplan of ``runs/route_4.rst`` and changes three things, each aimed at one
of the two misses of ``runs/signoff_3.rst``: the static drop on VDD (4.63%) and 20 slew pins at SS.

Static drop
-----------

The drop was studied on the route_4 database before any new layout was built. Its grid was rebuilt
in a scratch copy with variants of ``flow/pdn.tcl``, and each was solved with the static solver
that the sign-off uses, at the sign-off's own instance powers and feed points. The base case gave
the sign-off's 4.62% on VDD.

The sign-off's power gives each SRAM 5.9 mW: its Liberty power at the workload plus the 2 mW that
the limits add. At 8.5 mA a macro, the current goes down from the M8 mesh only where a core M7
strap stands, and those stand every 21.6 um, so half of the SRAMs have no VDD strap over them
(E7's nearest is 4 um west of its edge) and draw their current sideways along 0.288 um M6 straps.

======================================================  ==========  ==========
Variant of the grid                                     VDD         VSS
======================================================  ==========  ==========
route_4 as built                                        4.62%       2.02%
M8 at 10.8 um                                           3.51%
M8 at 21.6 um, M7 pairs at 5.4 um over each macro       2.11%
M8 at 10.8 um, M7 pairs at 5.4 um over each macro       1.59%       1.10%
M8 at 10.8 um, M7 pairs at 10.8 um over each macro      1.68%
as above, with core M7 at 10.8 um as well               1.41%       1.07%
======================================================  ==========  ==========

The layout takes M8 at 10.8 um and one M7 pair for every 10.8 um over each macro. M8 carries only
supply, so its straps cost no signal track. The macro straps take M7 tracks only over the SRAMs,
and the core's M7 stays as it was, since the field is where global routing overflows.

The same solver in the place-and-route tool read 3.64% for the base case, where the sign-off's
read 4.62%, while both read 2.0% on VSS. The figures here are the sign-off's solver throughout.

Slew
----

The 20 slew pins of route_4 were already over the limit on the placement's own estimate after the
clock tree (6 pins, 60 within 20% of it), because the tree builder copies clock gates and their
enables become new nets that no repair saw. ``flow/cts_post.tcl`` now runs a slew and load repair
with 30% in hand after the tree and again after setup repair. The first resized 16 cells and
added 11 buffers, and the second found nothing to do.

Routed ECO
----------

``flow/route_eco.tcl`` now changes the threshold voltage of every logic cell on a path under
15 ps, by the flow's own extraction of the routes, and of each driver of a pin within 20 ps of the
slew limit. That keeps every footprint and wire, so nothing is placed or routed again. The
repair's own threshold swaps were tried first and also turned an ``INVx1`` into a barred
``INVxp33``; the stage's check that every cell keeps its footprint stopped that run. A driver that
the swap leaves over the limit takes the next drive strength, is legalized with every other cell
held in place, and has its nets alone routed again.

On this layout three rounds changed 255 cells on 31 paths, five slew drivers changed threshold,
and one driver (an ``AO221x1`` feeding a buffer 38 um away across stack E1) was sized up. Its nets
were routed again with 68 router violations in the first pass and 0 after it.

=====================================  =============  =============
Figure                                 route_4        route_5
=====================================  =============  =============
placed setup WNS / TNS (SS)            -42 / -451     -32 / -767 ps
setup WNS, first global route (SS)     -369 ps        -476 ps
setup / hold after its repair          +11.2 / +10.1  +13.5 / +10.0 ps
global-route overflow                  1,540          1,765
router violations at the end           0              0
flow's extracted setup before the ECO  -10.7 ps       -30.2 ps
flow's extracted setup / hold, final   -10.7 / +3.3   +16.9 / +8.9 ps
slew pins over 320 ps, flow, SS        20             0
cells, routed (no fill, taps, caps)    107,588        107,846
=====================================  =============  =============

The overflow rose by 225 tracks, over E1's west edge (923 against 717), where the macro straps now
close M7 tracks beside the buses that leave M6, and detailed routing still ends with no violation.

Checks of the released layout
-----------------------------

=====================================  ================================================
Check                                  Result
=====================================  ================================================
floorplan and scan targets             0 of 12 checks missed (``make layout_check``)
slice placement after routing          12,583 of 12,583 registers within 2 um of their
                                       sites, none out of its column (``make slice_check``)
scan shift on the final netlist        16 chains, SCAN PASS (``make scan_check``)
SLVT share                             11.6% of 107,518 cells (``make vt_share``)
three 63-step batches                  BENCH PASS (``make full_loop``)
hand-off views                         GDS, abstract, SPEF at SS and FF and timing models
                                       at SS (6.1 ps) and FF (3.4 ps) read back and pass
=====================================  ================================================
