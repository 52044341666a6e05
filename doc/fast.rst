Speed grade 1.5 GHz: plan
=========================

The speed grade is release 1.1's function, the frozen RTL with ``eco/rtl.patch``, laid out afresh
with the core clock ``clk`` at 666 ps and ``axil_clk`` divided from it by two (1,332 ps), in release
1.1's outline with the same pins in the same order, so that the chip can take either grade in the
same place. Every other requirement holds as written: setup at SS (0.63 V, 100 C), hold at FF, TT
and SS, 21 ps setup and 8 ps hold uncertainty, scan shift at 100 MHz with full scan and clock
gating, the keep-out, signals on M1 to M7, static drop within 3% on each rail, SLVT at most 32% of
cells, the slice check after routing and the throughput in cycles. The port budgets are the
neighbours' figures and stay as they are: 320 ps on the stream input, 285 ps on the stream output
and 710 ps each way on the register interface.

Release 1.0's and 1.1's sources, layout scripts and databases are not changed by the grade, and
both still rebuild byte for byte (``make final``, ``make eco1``). The grade is a variant of its own:

==============================  ==============================================================
Part                            Where
==============================  ==============================================================
constraints at 666 / 1,332 ps   ``constraints/fast/flow.sdc`` and ``func.sdc``; shift mode is
                                ``constraints/shift.sdc``, the same for both grades
copy of the sources             ``build/fast/src``: release 1.0's sources with ``eco/``'s
                                patches and the grade's constraints, and its design file
                                ``build/fast/design.json`` with the grade's periods
flow settings                   ``flow/fast.mk``, which includes ``flow/config.mk``, and the
                                grade's two hooks in ``tools/``
build                           ``make fast`` (``tools/fast.mk``): synthesis, then every layout
                                stage in ``build/fast/pnr``, with stamps of its own
sign-off                        ``signoff/mle_fast.toml`` with the lock's
                                ``signoff/mle_fast.limits.toml``
==============================  ==============================================================


Study
-----

The study (``runs/fast_1.rst``) ran release 1.0's flow unchanged on the grade's netlist and
constraints. By class, the worst figures:

=================================  ==============  ============  =====================================
Class                              Global route    Routed        Bound
=================================  ==============  ============  =====================================
lane accumulate                    -36.6 (35)      met           logic depth, 15 stages
lane multiply and reduction        -45.6 (293)     met           logic depth: partial products to rows
scratch-bank read to lane operand  -67.4 (37)      met           wire length, with the global
                                                                 route's detours
crossbar                           -36.4 (13)      met           wire and clock skew
coefficient read                   -79.6 (42)      met           wire length, 172 um from the east
                                                                 block to the field
add/subtract units                 -115.4 (384)    -27.9 (15)    logic depth and the fanout of the
                                                                 operation decode; 42 ps of hold
                                                                 buffers with hold to spare
sequencer and control              -80.3 (16)      met           the global route's clock skew
stream ports                       -19.3 (4)       met           wire length from the east edge
stream units                       -31.6 (2)       met           clock skew
register interface                 met             met
reset and test bypass              met             met
SRAM address and data in           -129.0 (66)     met           the global route's clock skew and
                                                                 detours
=================================  ==============  ============  =====================================

Slacks in ps by the flow's own timer, failing endpoints in brackets. The sign-off read the routed
layout's setup at -21.9 ps (10 endpoints, all of the add/subtract row) and met hold in both modes at
every corner (+3.8 ps at FF). Two data pins of lane 2's result register were over the slew limit
(338.7 ps at SS).


Measures
--------

One class misses on the routed layout, and the plan is built around it; the classes that miss only
at global route are held to their routed figures run by run.

Add/subtract stage 1 (logic depth and fanout)
  The path runs from ``u_sequencer.adder_op_q`` through the decode of ``subtract``, which inverts
  all 384 bits of the second operand, into each 64-bit segment's sum and carry network, in 21
  stages. Three measures, in this order:

  1. Price of speed. Each stage's setup repair stopped with about 17,000 um2 of rows free while the
     clock was missed, because the place-and-route tool prices 1% of the period at 1.1 to 2.5% of
     cell area. The outline is fixed, so area costs only cells and leakage: the grade sets the
     price to 10% (``tools/fast_floorplan.tcl``), which the database keeps for every later stage.
  2. Routed repair. After release 1.0's routed ECO (threshold swaps and slew drivers), the grade's
     routed ECO (``tools/fast_route_eco.tcl``) runs the tool's routed repair on the extracted
     routes: sizing, buffering and taking out buffers, the changed nets routed again, a round that
     ends worse taken back. It can take out hold buffers such as the two of the study, whose path
     keeps 114 ps of hold. Its aims are 5 ps of setup over the flow's extraction (which read 6 ps
     worse than the sign-off on the study) and 5 ps of hold.
  3. Restructured RTL, only if 1 and 2 leave the class missing: the sequencer registers the decoded
     ``subtract`` beside ``adder_op_q`` from the same next-state value, one copy for each 64-bit
     segment, so that the decode and its fanout leave the path. Every register of release 1.1
     stays, with its function and cycle; the copies add registers that equal a function of
     existing ones in every cycle, and eqcheck proves the grade's netlist equal to release 1.1's
     patched RTL. This would be ``fast/rtl.patch``, applied after ``eco/``'s patches.

Lane multiply and accumulate (logic depth)
  Met once routed. The 64-bit accumulate stays in one cycle and the multiplier in two stages; the
  price of speed and the routed ECO's threshold swaps give these paths sizing and SLVT.

Scratch-bank read, coefficient read, crossbar, SRAM data in (wire length, clock skew)
  Met once routed, with release 1.0's floorplan: banks in stacks, bank registers in the channels,
  each destination's crossbar registers in its column, slice columns at release 1.0's spacing. The
  global route's estimate doubles these wires (detours of 2.3) and shows clock skews of up to
  149 ps that the routed tree does not have; the plan keeps the floorplan and watches these
  classes on the routed layout. A scratch-bank read address still reaches a lane operand register
  within the five cycles that the requirement allows: in four, READ_LATENCY of the frozen RTL.

Clock tree
  Release 1.0's targets: skew bound 30 ps, slew 60 ps at the registers, BUFx12/8/4 in LVT, SRAM
  clock pins on buffers of their own hung on the register tree, ``axil_clk`` delayed at its root
  to ``clk``'s mean latency. The study's tree: latency 309 to 322 ps, skew 13.8 ps at placement;
  hold met at FF by 3.8 ps. No useful skew is planned: the tool's repair may move a late
  register's clock slightly, and the sign-off's timing of every path in every mode is what stands
  behind that.

SLVT budget
  At most 32% of cells; the study ended at 21.2% after the routed ECO's swaps. The grade aims to
  stay under 28%, which leaves 4 points for the sign-off's differences.

Ports
  The budgets stay in absolute time, so at 666 ps they take a larger share of the period: the
  stream input leaves 325 ps inside the block (666 - 320 - 21), the stream output 360 ps, the
  register interface 601 ps of 1,332. The study met every port path once routed; the worst at
  global route was ``m_axis_tready`` to the output unit's valid register, 169 um from the east edge
  (-19.3 ps there).

Hold at FF after the tree
  The hold repairs keep release 1.0's 10 ps margin before routing, and the routed repair aims at
  5 ps at the fast corner. SRAM inputs keep their 50 ps hold buffers.

Scan shift
  10 ns in shift mode, as release 1.0: the chains are stitched by location after placement, and
  every chain is shifted through on the layout netlist (``make fast_scan_check``).

Static drop
  Power grows with the clock: at 666 ps the dynamic part is 6.5% higher than at 709, and release
  1.0's 145.2 mW at the workload gives about 155 mW and a drop near 2.4% on VDD against 3%. The
  grid, its straps and the feed points are release 1.0's.

Global-route overflow
  The study's global route overflowed by 1,326 tracks (release 1.0: 1,765), in the same places:
  over the east block's west edge, in the field above the keep-out and in the passage east of it.
  Detailed routing closed it with no violation. The south band under the east block is nearly
  empty (4% of its rows in release 1.0), but the logic that could move there (the sequencer and
  schedule ROM) drives the add/subtract units, the one class that misses, so it stays in the
  field. Overflow that remains is listed in ``signoff/pending`` as ``fast_flow_grt_overflow``
  with its figure and cause.

Cells
  The hold repairs and the price of speed add cells: the study routed 110,439 against release
  1.0's 107,518. The grade's flow gate allows 120,000, since a sign-off run at 107,552 cells took
  18.3 GB of the machine's 47.


Checks and records
------------------

The grade's layout gets the checks of both releases: SLVT share, four-state reset, floorplan
(outline, keep-out, pins), slice, scan shift through every chain, the full loop at 666 ps,
equivalence of the routed netlist with release 1.1's patched RTL, and the hand-off views read back
within 3 ps, with its abstract held to release 1.1's size and pins (``make fast_lef_same``, which
fails on ``make bad_lef_same``). ``make signoff`` signs off ``mle``, ``mle_eco1`` and ``mle_fast``
in turn; ``signoff/mle_fast.toml``'s ``[frozen]`` table starts from release 1.1's final layout and
keeps its pins, their order and the outline. Each layout run of the grade is in ``runs/``, and
its whole sign-off in ``runs/signoff.csv``.


Results
-------

The first two measures and the review's fixes closed the grade without restructured RTL
(``runs/fast_2.rst``, ``runs/fast_3.rst``). The price of speed closed the add/subtract class before
routing (+2.4 ps at global route, against -105.4 in the study) and left 3,357 fewer hold buffers.
The routed ECO holds the 1,450 drivers of the clock nets, so that port registers stay within
10.6 ps of the mean latency, and its routed repair added 27 cells.

=================================  ===============  ===============  ===============
Figure                             Limit            Study (fast_1)   Grade (fast_3)
=================================  ===============  ===============  ===============
setup WNS at SS, func              0                -21.9 ps         +12.2 ps
hold WNS at FF                     0                +3.8 ps          +7.1 ps
port-register skew at SS           33.3 ps          58.2 ps          10.6 ps
pins over the slew limit           0                2                0
SLVT share                         32%              21.2%            19.5%
routed cells                       120,000          110,439          106,610
power at the workload                               not run          152.7 mW
static drop, VDD / VSS             3%               not run          2.42% / 1.66%
global-route overflow              0                1,326            1,355 (listed)
=================================  ===============  ===============  ===============

Sign-off figures of the grade are from its whole sign-off (``runs/signoff_8.rst``), those of the
study from its partial one (``runs/fast_1.rst``).
