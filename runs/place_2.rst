Second placement
================

The second run placed the same netlist as runs/place_1.rst (78,617 cells) with two changes and took
it through global route with congestion allowed. It ran on eight threads in 32 min, 27 of them in the
global route stage with its repairs.

Changes
-------

* ``scan_en`` got 0 ps of input delay (it had 354 ps), and the flow holds ``test_mode`` at 0 by
  case analysis. 92% of the placed TNS came from ``scan_en``, and ``test_mode`` to ``scan_out``
  missed by 772 ps, while both are static in every mode that sign-off times at speed.
* The words of ``t_q`` form a folded ring of 16-row steps above the keep-out, with ``product_q``,
  ``head_q``, ``carry_q`` and ``top_q`` beside its foot. The worst functional path ran from
  ``head_q`` and ``product_q`` to ``t_q`` across the whole column.
* Global route runs with ``-allow_congestion`` from the flow's settings, which place_1 had given
  by hand, so that every run reaches its figures.

The ring runs from the bottom in the word order 12, 0, 11, 1, 10, 2, 9, 3, 8, 4, 7, 5, 6, two
columns wide (bits 0 to 15 in the west column, 16 to 31 in the east one). Word 12 takes the lowest
step instead of standing beside word 11, because only the accumulator reads and writes it. Every
shift spans at most two steps (8.6 um), and words 0, 10 and 11 lie within 22 um of the ring's foot.
A, B and R keep the common bit-to-height map.

Results
-------

=============================  =============  =============
Figure                         place_1        place_2
=============================  =============  =============
setup WNS, placed              -992 ps        -1,018 ps
setup TNS, placed              -5,526 ns      -603 ns
setup WNS, after the tree      -848 ps        -1,213 ps
setup WNS, global route        -841 ps        -1,030 ps
setup TNS, global route        -4,135 ns      -2,117 ns
hold WNS, global route         -500 ps        -378 ps
clock skew (``clk``)           368 ps         571 ps
hold buffers after the tree    16,074         15,371
cells after global route       126,747        130,149
global route overflow          455,119        359,162
die over capacity              53.7%          48.2%
=============================  =============  =============

Cells leave out the 8,966 taps and end caps. The overflow is the total of the first full global
route. The incremental routes after the repairs print no total, and their hot spots grew (up to
7,262% at the keep-out's corner, against 2,889% before the repairs) in both runs.

Report lines::

    [INFO CTS-0901]  Latency 369.4 - 940.8 ps, skew 571.4 ps, largest slew at a register 308.2 ps, wire 51641 um
    [INFO RSZ-0032] Inserted 12909 hold buffers.
    Total          6774461       3902510           57.61%            35 / 103 / 359162
    [INFO GRT-9011] Tightest area (117.4, 69.5) (119.7, 71.8) um: 2889% of what detailed routing can fill; 48.2% of the die is above 100%.

The placed TNS fell by 89%. The placed WNS is still on ``scan_en``, through its buffer tree before
the placement repair has sized it (slews of 600 ps at the second level). After the tree the worst
setup path runs from a bank read register of C3 to the B crossbar register of add/subtract unit 1,
through a string of ``INVx1`` repair buffers over about 150 um. At global route it is the lane
accumulate, ``product_q[9]`` to ``t_q[348]`` (word 10). Its wires now add at most 34 ps, and the
path is 1,330 ps of logic, a chain of ``FAx1`` full adders through the 64-bit sum, so the ring
removed the wire and left a logic depth that placement cannot mend.

The worst hold path at global route runs from ``scan_en`` to the scan enable of bank read registers,
whose gated clocks arrive up to 1,470 ps after the clock port. Those paths are never timed by
sign-off.

Routing demand
--------------

============================  =====  =====  =====  =====  ======  ======  =====  ==========
Cut                           x um   zone   M2     M4     M6      demand  use    place_1
============================  =====  =====  =====  =====  ======  ======  =====  ==========
W1 (15.0 to 31.7)             23.4   upper  0      0      1,942   1,942   79%    74%
W1                            23.4   band   164    176    116     456     24%    38%
W2 (46.7 to 63.4)             55.1   upper  134    209    3,902   4,245   173%   159%
W2                            55.1   band   1,222  1,216  810     3,248   171%   64%
field beside the keep-out     100.5  upper  6,802  5,624  3,526   15,952  215%   229%
field beside the keep-out     100.5  band   1,544  1,267  816     3,627   224%   173%
E1 and E2 (139.4 to 172.8)    156.1  upper  284    518    3,912   4,714   192%   176%
E1 and E2                     156.1  band   1,538  1,059  765     3,362   177%   154%
E3 and E4 (187.8 to 221.3)    204.5  upper  0      0      1,538   1,538   63%    58%
E3 and E4                     204.5  band   875    894    547     2,316   122%   106%
E5 and E6 (236.3 to 269.7)    253.0  upper  0      0      832     832     34%    34%
E5 and E6                     253.0  band   422    369    241     1,032   54%    48%
E7 (284.7 to 301.4)           293.1  upper  0      0      13      13      1%     2%
E7                            293.1  band   10     72     57      139     7%     14%
============================  =====  =====  =====  =====  ======  ======  =====  ==========

The total overflow fell by 21%, and the field beside the keep-out eased above the square, but the
band and the channel cuts carry more, most of all W2's band (64% to 171%). The demand tables are
taken after the repairs, and this run's repairs put their buffers and hold cells in the band and
the channels. The tightest spot stays at the keep-out's north-east corner, in add/subtract unit 0's
column, where only 0.6 um of the column lies beside the square, so the wires between its bits 68
and 69 and the traffic between the south band and the field pass that corner.

Follow-up runs
--------------

Three more changes followed this run. Each was judged in a further run on the netlist of a fresh
synthesis (79,015 cells, with the RTL and flow.sdc as they stood), so these runs differ from
place_2 in the netlist as well.

* ``scan_in`` got 0 ps of input delay too. The early constraint check of place_2 failed on it
  (``input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns``), since no port budget
  allows a delay on it in func. That did not clear the check (below).
* Hold repair leaves the paths from ``scan_en`` alone (``set_false_path -hold`` in the clock-tree
  hook, not in flow.sdc, where func.sdc's case analysis would leave it matching nothing). The worst
  hold miss of place_2 was on those paths, which sign-off never times.
* The placement density went from 0.70 to 0.60 in run B, because global route (GRT-9012) and hold
  repair (RSZ-9481) reported the field's rows as full while the core held 44% cells. Run B showed
  the opposite. Overflow rose to 440,870, and the logic spread to the die's edges (W1 above the
  stacks from 79% to 135%), so run C went back to 0.70.

=============================  =============  =============  =============
Figure                         place_2        B (0.60)       C (0.70)
=============================  =============  =============  =============
setup WNS, placed              -1,018 ps      -848 ps        -900 ps
setup WNS, after the tree      -1,213 ps      -995 ps        -890 ps
setup WNS, global route        -1,030 ps      -731 ps        -661 ps
hold WNS, global route         -378 ps        -401 ps        -364 ps
clock skew (``clk``)           571 ps         369 ps         490 ps
hold buffers after the tree    15,371         10,084         10,211
cells after global route       130,149        122,150        118,476
global route overflow          359,162        440,870        349,446
die over capacity              48.2%          53.1%          49.4%
=============================  =============  =============  =============

Leaving the ``scan_en`` paths out of hold repair took about 5,000 hold buffers away. Run B was
``make test`` (below), and run C (16 min on four threads) is the state of the files. Its figures
stand in signoff/pending. Its worst setup path is again the lane accumulate (``carry_q[1]`` to
``t_q[394]``, word 12, -661 ps), and its worst hold path runs from the input unit's ``word_q`` to
a bank write data register (-364 ps).

Continuous integration
----------------------

``make test`` ran at full size on eight threads for the layout and four for the rest (run B):

==============  ======  ==================================================================
Step            Time    Result
==============  ======  ==================================================================
model           11 s    pass
bench           423 s   pass
reset4          1 s     pass
synth           23 s    pass
floorplan       10 s    pass
place           46 s    pass
cts             228 s   pass
grt             435 s   pass
route           0 s     pass, ``detailed routing skipped, global route overflow 440870``
flow_gate       1 s     FAIL, signoff/pending then held place_2's figures and not run B's
equiv           927 s   FAIL, ``Verdict: INCONCLUSIVE``, 18,170 registers without partner
early           274 s   FAIL, ``input_delay/func: scan_in[0] ... no [[timing.port]] gives
                        input_ns (the SDC has [0, 0] ns as written at SS)``
layout_check    1 s     pass
==============  ======  ==================================================================

The whole run took 39 min 40 s, 10 steps passed and 3 failed. The gate failed as it should, since
every row must state the figure that it covers, and with the rows of run C it passes on run C's
figures (``open`` on all four). The equivalence check on the netlist after the clock tree found no
partner for 18,170 registers, and its cause was not found. The early check fails on ``scan_in`` in
func at any input delay, 0 ps included, because the limits give that port no budget in func.

Failed or unchecked
-------------------

* Detailed routing did not run, because global route overflows. The slice check needs the routed
  database and did not run.
* The early constraint check fails on ``scan_in`` in func (above), before and after its delay went
  to 0 ps. It needs a port budget for ``scan_in`` in func, or no input delay on it in func.sdc.
* The equivalence check of the layout netlist is inconclusive (above).
* The placed picture, doc/placed.png, drawn by ``make pnr-picture``, shows run C. The placement of
  place_2 itself was overwritten before it was drawn.
* The clock skew stays between 369 and 571 ps from run to run, the SRAM clock pins still arrive
  about 1 ns after their bank registers, and about 10,000 hold buffers remain. The clock tree was
  not changed.
* The tightest spot at the keep-out's north-east corner was diagnosed but not changed.
* The lane accumulate misses by about 1 ns in logic alone. It needs a faster adder or another
  pipeline stage, which is outside the layout.
