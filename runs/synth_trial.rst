Trial synthesis
===============

The first synthesis of the whole design ran on the RTL as it stood before the first commit, at
``LANES = 6``, with the slow-corner libraries, registers kept one to one with the RTL and
``constraints/flow.sdc``. One run takes 11 s on four threads. The netlist holds 121,709 cells,
of which 28,830 are flip-flops and 18 are SRAM macros, in 42,434.9 um2 (17,668.0 um2 of
standard cells and 24,766.9 um2 of SRAM).

The first run missed the 709 ps clock by 264 ps by the layout estimate, on the path from the
sequencer's ``adder_op_q`` into the 384-bit sum of an add/subtract unit's first stage (the
synthesis log lines are kept in tools/logs/synth_trial.txt). A miss that large relaxes the whole clock, so that count was not a fair one. Later RTL of the
add/subtract unit moved the worst path inside the unit (``s1_subtract`` to ``s2_propagate``), and
the worst path then ran from the core ``reset_sync`` to ``s_axis_tready``, 73 ps short. That one
came from the synthesis estimate, which charges an output port with the depth of the clock tree,
while the port budgets count from the mean clock arrival at the registers. Synthesis now takes the
clocks as arriving at the registers on their edges (``set_clock_latency 0``), and the estimate
fell to 15 ps short, inside the add/subtract unit.

============ ======== ========= ========== ============ ======= ============ ===================
LANES        cells    registers area (um2) cells (um2)  SLVT    slack (ps)   cycles per step
============ ======== ========= ========== ============ ======= ============ ===================
3            82,707   21,228    37,306.8   12,539.9     11.0%   +14          52,075 of 63,333
6            121,709  28,830    42,434.9   17,668.0     10.4%   -15          26,037 of 31,666
9            157,890  36,432    47,561.5   22,794.6     12.1%   -14          26,037 of 21,111
============ ======== ========= ========== ============ ======= ============ ===================

The slack is the synthesis tool's estimate of the placed timing. The cycles per step are the schedule
generator's figure for the full 63-step loop against the limit of 190,000 / LANES. The runs at 3
and 9 lanes used schedules generated for that size in a scratch folder, with every other file
unchanged.

The script now synthesizes at high effort (``synthesize -effort high``, 24 s a run). On the same
RTL that gives 78,963, 118,059 and 153,721 cells for 3, 6 and 9 lanes, with estimated slacks of
+2, -29 and -30 ps, so the comparison below holds at either effort.

``LANES = 6`` does not come nearest 90,000 cells: three lanes do, 7,300 below it, while six are
31,700 above it. Six lanes also exceed the 110,000 cells that one sign-off run fits on this
machine before the layout adds its hold, scan and clock buffers (10 to 15%). Nine lanes miss the
throughput limit, because the add/subtract units, not the lanes, bound the step. Three lanes meet
it with 18% to spare.

At six lanes the netlist's cells divide as follows:

============================== ======== ==========
Instances                      cells    area (um2)
============================== ======== ==========
six lanes                      53,832   7,909.6
two add/subtract units         22,678   3,121.2
crossbar                       18,588   2,991.5
six banks, with the SRAMs      10,600   26,729.0
sequencer and schedule         4,853    634.4
host input and output          3,982    625.5
other                          7,176    423.8
============================== ======== ==========

Inverters are the largest single kind: 27,938 ``INVx1``, of which 21,170 sit on the ``QN`` output
of a flip-flop. Every scan-capable ASAP7 flip-flop has only ``QN``, so a register that keeps its
RTL value needs an inverter for every reader that wants the true value. A run with the register
policy ``free`` instead of ``keep`` gave 112,803 cells (8,906 fewer) and still 21,180 ``INVx1``.

The synthesized netlist was proved equal to the RTL by ``make equiv`` in 37 s. A copy with one
``XOR2`` cell swapped for ``XNOR2`` ended ``INCONCLUSIVE`` (exit 2) after 2.5 minutes, which fails
the target as it should. ``signoff run --early`` on the netlist passed the constraint checks in
both modes (63,029 timed endpoints, 8 exceptions).

Not checked here: hold (synthesis times setup only), the placed timing, and the cell count after
layout.

Decision
--------

``LANES`` is set to 3 in ``rtl/mle.v``, and the schedule is generated for three lanes. The first
synthesis at three lanes on the committed RTL gave 78,617 cells (21,000 registers, 18 SRAMs) in
37,031 um2, 6.8% SLVT, with the estimated slack met. Loop steps take 52,075 cycles on average over
the full loop and 49,248 in the testbench's workload at loop length 2, against 63,333.
