fast_3: the clock tree held in the routed ECO
=============================================

The review of the plan (doc/design_review.rst, W1 to W3) showed on the study's layout that
release 1.0's routed ECO takes the launch clock's buffers of a failing path to the low threshold:
154 clock buffers were SLVT there, port registers stood up to 58.2 ps off the mean latency at SS,
and an SRAM's clock came 15 ps after its write data register's. fast_2 kept that swap. fast_3
changes only the grade's routed ECO (commit 10c246a, with the grade's settings file as 6712aa9
commits it), so it restarts from fast_2's global route:

- every driver of a clock net (1,450 cells: buffers, clock gates, the SRAM clock buffers and
  ``axil_clk``'s delay chain) is held through release 1.0's swaps and the routed repair;
- the routed repair aims at slews 20 ps under the 320 ps limit (W3) and at hold with release
  1.0's 10 ps margin (W2).

Flow figures
------------

==============================  ===============  ===============
Figure                          fast_2           fast_3
==============================  ===============  ===============
cells swapped by the ECO        569              520
routed repair: before           setup +11.2      setup -2.1,
                                hold +2.6        hold -3.5
routed repair: after round 1    +11.2 / +5.7     +5.7 / +10.0
cells added by the repair       4                27
final setup / hold (flow)       +11.2 / +5.7     +5.6 / +10.0
router violations               0                0
routed cells                    106,915          106,938
SLVT                            19.5%            19.5%
==============================  ===============  ===============

Sign-off
--------

``signoff run signoff/mle_fast.toml --only slack,electrical,clocks``:

======================  ==========  ==========  ==========  ==========
Figure                  fast_2 SS   fast_3 SS   fast_3 TT   fast_3 FF
======================  ==========  ==========  ==========  ==========
setup, func             +17.2 ps    +12.2 ps    +139.3 ps   +174.2 ps
hold, func and shift    +5.8 ps     +22.0 ps    +15.0 ps    +7.1 ps
setup, shift            +3.56 ns    +3.56 ns    +3.66 ns    +3.72 ns
======================  ==========  ==========  ==========  ==========

Port registers stand within 10.6 ps of the mean clock latency at SS (7.8 ps at FF), and the clock slew is 46.4 ps at most; the clocks check passes.

With the tree held, setup at SS gives up 5 ps of fast_2's margin, and hold at FF gains 1.6 ps. The
layout is the grade's.

Checks
------

On this layout (``make fast_vt_share fast_reset4 fast_layout_check fast_slice_check
fast_scan_check fast_full_loop fast_equiv fast_views fast_lef_same``):

==========================  ================================================================
Check                       Result
==========================  ================================================================
SLVT share                  19.5% of 106,610 cells
four-state reset            RESET4 PASS on the grade's copy
floorplan                   every item passes: 62.01% of 61,859.8 um2, 304.67 x 203.04 um,
                            the keep-out empty with its blockage and mesh opening, 407 pins
                            on their sides, 16 chains of 21,351 scan flops, signals on M2 to M7
slice                       12,583 of 12,583 registers within 2 um of their sites
scan shift                  SCAN PASS, every chain
full loop at 666 ps         BENCH PASS; three 63-step batches, 52,076 cycles a step
equivalence                 the routed netlist equals the patched RTL (both jobs, 27 s)
views                       every read-back passes; models within 0.9 ps at SS and 0.4 ps at FF
abstract                    release 1.1's size and 409 pins, 2,529 shapes, equal
flow gate                   passes, with the overflow listed in signoff/pending
==========================  ================================================================

A build of the grade from its netlist in an empty work folder gave a final DEF byte-identical to
this one, in 6 min 41 s on eight threads.
