First full-size placement
=========================

The synthesized netlist of three lanes (78,617 cells, 18 fakeram_256x128) was placed on the
299.3 x 199.5 um outline of the plan, with the bit-slice script, scan stitching and the clock tree,
and taken through global route with congestion allowed. The run used the flow files of commit
17e98f2 and took 19 min on four threads.

Figures
-------

=========================  ===============  ==================================================
Figure                     Value            Source
=========================  ===============  ==================================================
setup WNS, placed (SS)     -992 ps          ``scan_en`` to a bank write data register
setup TNS, placed          -5,526 ns        92% on paths from ``scan_en``
setup WNS, global route    -841 ps          ``scan_en`` to a bank write data register
functional setup WNS       -615 ps          lane ``head_q``/``product_q`` to ``t_q``
setup TNS, global route    -4,135 ns
hold WNS, global route     -500 ps          bank write data register to the SRAM ``wd_in``
clock skew (``clk``)       368 ps           latency 297 to 665 ps
hold buffers               16,074           1,022 and 15,052 in two passes after the tree
cells after global route   126,747          taps and end caps left out (135,713 with them)
global route overflow      455,119          53.7% of the die over capacity
=========================  ===============  ==================================================

Report lines::

    tns max -5525646.22
    wns max -992.18
    [INFO CTS-0901]  Latency 296.6 - 664.9 ps, skew 368.3 ps, largest slew at a register 406.4 ps, wire 42554 um
    [INFO RSZ-0032] Inserted 15052 hold buffers.
    Total          6773080       4246684           62.70%            44 / 66 / 455119
    [INFO GRT-9011] Tightest area (119.7, 69.5) (122.0, 71.8) um: 2992% of what detailed routing can fill; 53.7% of the die is above 100%.

Routing demand
--------------

Each cut counts the east-west wires that global route put across it, against the free tracks on
M2, M4 and M6 (the derated capacity, less straps and blockages).

============================  =====  =====  =====  =====  ======  ======  =====
Cut                           x um   zone   M2     M4     M6      demand  use
============================  =====  =====  =====  =====  ======  ======  =====
W1 (15.0 to 31.7)             23.4   upper  0      0      1,804   1,804   74%
W1                            23.4   band   306    233    181     720     38%
W2 (46.7 to 63.4)             55.1   upper  79     168    3,657   3,904   159%
W2                            55.1   band   404    463    344     1,211   64%
field beside the keep-out     100.5  upper  7,674  5,677  3,636   16,987  229%
field beside the keep-out     100.5  band   1,154  1,013  647     2,814   173%
E1 and E2 (139.4 to 172.8)    156.1  upper  264    355    3,705   4,324   176%
E1 and E2                     156.1  band   1,420  887    616     2,923   154%
E3 and E4 (187.8 to 221.3)    204.5  upper  0      0      1,421   1,421   58%
E3 and E4                     204.5  band   720    790    509     2,019   106%
E5 and E6 (236.3 to 269.7)    253.0  upper  0      0      832     832     34%
E5 and E6                     253.0  band   343    340    230     913     48%
E7 (284.7 to 301.4)           293.1  upper  0      0      48      48      2%
E7                            293.1  band   83     101     80      264     14%
============================  =====  =====  =====  =====  ======  ======  =====

The plan counted 3,284 wires for the field beside the keep-out. Global route put 16,987 there,
and 7,674 of them on M2, which points to the field's own short wiring more than to the buses.
W2 and E1 with E2 carry 3,657 and 3,705 wires on M6 against 2,451 tracks, more than twice the
plan's count. All horizontal layers overflow (M2 145,692, M4 109,542, M6 112,947), while M5
and M7 run at 47% and 54%.

Diagnosis
---------

The ``scan_en`` port had 354 ps of input delay, half a ``clk`` period, so its buffer tree to every
scan flop and clock gate had 330 ps left. That made it the worst path and most of the TNS, and
setup repair after the tree inserted 9,388 buffers. The path from ``test_mode`` through the reset
bypass to ``scan_out`` missed by 772 ps in the same way. Neither port ever toggles in a mode that
sign-off times at speed.

The lane's running sum ``t_q`` is a delay line read at word 0 and written at words 10 and 11. The
slice script placed its words in order up the whole column, so the accumulator's reads of word 0
and writes of words 10 and 11 crossed the column, which gave the worst functional path.

The clock tree puts one ``ICGx1`` in front of each 384-bit register. The gated branches end 470 ps
after the clock gates, and the SRAM clock pins, which hang on their own buffers, arrive up to
1,437 ps late against 510 ps at the bank read registers. The 4,240 hold misses after the tree come
from that skew (the SRAM data inputs and the scan inputs of the bank registers), and the 16,074
hold buffers sit in rows that are already full.

Fixes that followed
-------------------

* ``scan_en`` got 0 ps of input delay in the flow, and ``test_mode`` is held at 0 by case
  analysis there (runs/place_2.rst).
* The words of ``t_q`` form a folded ring above the keep-out, with the multiplier's product and the
  accumulator's inputs beside its foot (runs/place_2.rst).
* Global route runs with congestion allowed, and CI stops before detailed routing while it
  overflows.
