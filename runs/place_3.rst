Third placement (clean checkout, CI settings)
=============================================

This run is ``make test`` from a clean clone of commit 6c80315, with an empty home folder and the
CI's four threads, so its figures are the ones that CI reproduces and that signoff/pending lists.
It differs from the last run of runs/place_2.rst in two settings: ``test_mode`` is no longer held
at 0 in the flow constraints (the reset bypass and the scan outputs stay timed and intact in the
netlist, and the functional mode holds ``test_mode`` and ``scan_in`` at 0 instead), and the layout
ran on four threads instead of eight.

=============================  =============
Figure                         place_3
=============================  =============
setup WNS, placed (SS)         -774 ps
setup WNS, after the tree      -1,161 ps
setup WNS, global route        -825 ps
setup TNS, global route        -1,466 ns
hold WNS, global route         -397 ps
clock skew, global route       737 ps
hold buffers after the tree    14,237
cells after global route       127,560 (taps and end caps left out)
global-route overflow          429,820 tracks
utilization after global route 72.1%
=============================  =============

The worst setup path is still the lane accumulate, now from ``carry_q[8]`` to ``t_q[381]``: the
wires are short since the ring, and the path misses on logic, a ripple of full adders through the
64-bit sum that the flow's repair does not restructure. The next worst is the reset bypass from
``rst_n`` to ``s_axis_tready`` (-218 ps against its 709 ps bound), which only test mode uses. The
worst hold path runs from a bank's address register into its SRAM, whose clock pin sits behind
the gated clock tree.

The early sign-off of the constraints on the placed design passed (lock, placement taps, sdc,
constrained and exceptions). The stages took 10 s (floorplan), 75 s (placement), 145 s (tree)
and 1,119 s (global route). Detailed routing was skipped, since global route overflows, so the
slice check, DRC, antennas and every check of a routed layout are not run.

Causes for the next run, in order of weight: the clock gates on whole 384-bit registers give the
skew that takes 14,000 hold buffers and 19,000 cells past the cell budget; the accumulate needs a
carry-select or carry-save form; the field beside the keep-out carries more than twice its
east-west tracks, which a change of floorplan or crossbar (fewer buses across the field) must
address.
