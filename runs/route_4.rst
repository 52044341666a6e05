Released layout
===============

This is the layout that ``make final`` builds from the frozen netlist on commit 15ab450, on eight
threads: the floorplan of ``runs/floorplan_5.rst`` (west stacks back to back, 10 um channels) with
three changes that the faults of that layout pointed to.

- The lower macro of each stack stands 0.96 um below the upper one. With the two abutting, the
  router left M4 spacing faults and shorts at all nine seams, where the lower macro's clock and
  enable pins meet the upper macro's first read pin and supply pin.
- The 131 stream output pins run at 0.192 um inside the south band, since E7 closes M4 at the east
  edge above it.
- Each lane's sum ring, with the product, head, carry and top registers beside it, stands in the
  middle of the rows above the keep-out instead of on their first rows. The accumulator's logic
  gathered at the ring's foot, against the keep-out's north edge, where the wires that pass the
  square turn, and the last router faults of floorplan_5 and of every ECO sat there. Soft
  blockages keep cells out of a 4 um square at each corner of the halo.

=====================================  =============  =============
Figure                                 floorplan_5    route_4
=====================================  =============  =============
placed setup WNS / TNS (SS)            -45 / -1,249   -42 / -451 ps
setup WNS, first global route (SS)     -308 ps        -369 ps
setup WNS after its repair (SS)        -20 ps         +11.2 ps
hold WNS after its repair (FF)         +2.9 ps        +10.1 ps
global-route overflow                  1,681          1,540
router violations at the end           27             0
final stage                            fails on       passes, SPEF
                                       shorts         written
flow's extracted setup / hold          (none)         -10.7 / +3.3 ps
cells, routed (no fill, taps, caps)    106,726        107,588
SLVT share                             12.3%          10.3%
=====================================  =============  =============

The ring's move shortened the wiring: the global route uses 36.4% of the tracks against 38.7%, and
the stages from floorplan to GDS took 6.5 minutes, 3.5 of them in detailed routing. The overflow
that global routing leaves, over E1's west edge (717 tracks), above the keep-out (494) and in the
passage east of it (307), is closed by detailed routing.

Timing ECO on the routed layout
-------------------------------

``flow/route_eco.tcl`` extracts the routes, repairs against them and routes the changed nets again.
It was run on three layouts:

=====================================  ==================  ==================  ==================
Figure                                 seams gapped,       ring at the         route_4
                                       ring at the edge    edge, flops freed
=====================================  ==================  ==================  ==================
flow's setup before / after repair     -90.5 / -40.8 ps    -82.6 / +3.6 ps     -10.6 / +16.5 ps
flow's hold before / after repair      -24.9 / +10.4 ps    -23.0 / +9.5 ps     +3.2 / +9.8 ps
new or changed cells                   692                 820                 477
router faults after the reroute        22                  31, then 126 after  6,286 (all nets
                                                           two rip-up rounds   rerouted)
=====================================  ==================  ==================  ==================

On the first, the sign-off of the repaired layout read -21 ps of setup (from -67), +9.8 ps of hold at
FF (from -27) and 7 slew pins (from 80), so the repair itself works. Every reroute left faults,
and all of them lay within a few microns of the keep-out's halo, where the wires that pass the
square turn. Rerouting the nets with faults again made them more, and destroying every wire and
routing the whole layout again on the updated guides stopped after six rounds with 6,286
violations and unrouted nets, which end the flow. A last version left the cells within 6 um of the
halo alone; the worst path of route_4 lies there, so setup did not move, and its reroute still
had faults beside the halo when it was stopped.

The stage is therefore off (``PNR_ECO=1`` runs it), and route_4 is released without it.

Checks of the released layout
-----------------------------

=====================================  ================================================
Check                                  Result
=====================================  ================================================
floorplan and scan targets             0 of 12 checks missed (``make layout_check``)
slice placement after routing          12,583 of 12,583 registers within 2 um of their
                                       sites, none out of its column (``make slice_check``)
scan shift on the final netlist        16 chains, 21,347 flops, SCAN PASS
SLVT share                             10.3% of 107,260 cells
hand-off views                         GDS, abstract, SPEF at SS and FF and timing models
                                       at SS (5.1 ps) and FF (3.5 ps) read back and pass
=====================================  ================================================

The whole sign-off of this layout is in ``runs/signoff_3.rst``.
