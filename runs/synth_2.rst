Synthesis for the layout
========================

The trial netlist met the clock by the synthesis estimate and missed it by about 800 ps after
placement (runs/place_3.rst). Three changes followed. The first two were synthesized on four
threads with the project's script, the last with ``make synth`` on eight (a run on four gave the
same count). The figures are from ``summary.txt`` and the ``FLOW-040`` line of each run.

============================================ ======== ========== ======= =============== ====================================
Commit                                       cells    area (um2) SLVT    spare (ps)      latest path
============================================ ======== ========== ======= =============== ====================================
6c80315, trial (runs/place_3.rst)            78,617   37,031.0   6.8%    met             lane accumulate
2e941e5, prefix adders, gates per segment    80,766   37,365.8   n/a     3               adder stage 1
24ba069, aim at 0.8 of the period            84,009   37,657.3   15.4%   142             adder stage 1 from the sequencer
293c931, crossbar selects and write stages   89,948   37,842.6   13.0%   141             adder stage 1 from the sequencer
============================================ ======== ========== ======= =============== ====================================

Prefix adders. The lane's 64-bit accumulate (product, running word and carry) came out of
synthesis as a ripple of full adders, which layout repair does not restructure. Every carry chain
of the lane, the multiplier's final sum and the add/subtract stages is now written as 3:2
compression and a Sklansky carry network. Each 64-bit segment of the wide registers has its own
clock gate, so a gated branch of the clock tree spans one segment. The synthesis estimate cannot
show the gain: it sizes every path down until it just meets the clock, so both netlists read a few
picoseconds to spare.

Aim. Synthesis now aims at 0.8 of the period (567 ps), the least that its estimate takes. This
leaves 142 ps for the wires of the field for 3,200 more cells, most of them larger drivers.

Crossbar. The global route of the trial showed the crossbar's flat AND-OR spread over the die, with
each bank-destination pair on its own wires across the field. Each destination segment's 6:1 select
and each source's stage of the S0/S1 write-back chain are now kept modules, so the layout finds
their cells by name. The kept borders stop synthesis from folding the inversion of the QN-only
source registers into the selects, which costs about 4,000 inverters. The new netlist was proved
equal to the previous RTL.

The netlist of 293c931 has 89,948 cells against the target of about 90,000, with 21,358 registers.

RTL freeze
----------

The RTL is frozen at commit 293c931: no later commit has changed ``rtl/`` (the testbench, model
vectors and layout scripts have changed since). Its synthesized area, 37,842.6 um2 by the library
and 38,356.3 um2 by the cells' LEF outlines, fixes the outline at 304.67 x 203.04 um (61,859.8 um2),
which the sign-off configuration holds as a goal on ``die_area_um2`` (doc/plan.rst, Outline). A
later RTL change needs a reason from a report, a review or a failing test, named in its commit
message.
