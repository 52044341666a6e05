Sign-off of release 1.3
=======================

``signoff run signoff/mle_spare.toml --record`` on the released layout of ``runs/spare_1.rst``
(commit f7e2f7e), eight jobs, in 36 min with 15.9 GB at most. Every check passed:

::

    PASS  frozen       6 of 6 items passed, 371 s
    PASS  lvs          7 of 7 items passed, 498 s
    PASS  clocks       16 of 16 items passed, 765 s
    PASS  power        4 of 4 items passed, 1201 s
    PASS  routing      5 of 5 items passed, 1712 s
    PASS  ir           2 of 2 items passed, 1786 s
    PASS  gatesim      20 of 20 items passed, 1799 s
    PASS  drc          3 of 3 items passed, 2011 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_step_cycles=49248 bench_lanes=3 synth_cells=90177 die_area_um2=61860
      core_area_um2=61860 cell_area_um2=16453 wire_length_um=1.4737e+06 power_mw=145.2
      period_ns=0.709 setup_slack_ns=0.028145 hold_slack_ns=0.006713 timed_endpoints=92694
    SIGNOFF PASS mle_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(Lines of the log; lock, size, structure, placement, grid, crossings, design, macros, equiv,
parasitics, bench, electrical, slack, corners, rtl, coverage, constrained, exceptions, sdc and
mutants passed as well.)

The frozen check kept release 1.1's pins, pin order, outline, placement and clock tree with
0 changes each, its exceptions allowing the 123 spare flops and clock gates that it counts as
sinks, and gave 1,059 cells added, 0 removed, resized or moved, and 298 nets rerouted. The goals
of ``signoff/mle_spare.toml`` (at most 1,100 cells added and 320 nets rerouted) were added after
this run from the plan and the stage's count, and runs/signoff_11.rst checks them. The equivalence
checks proved the new netlist equal to ECO 1's synthesized netlist and to the patched RTL with no
entry for the spare cells, and the structure check passed with release 1.1's two listed constant
outputs and 26 unread inputs.

=====================================  ==================  ==================  ==================
Figure                                 SS                  TT                  FF
=====================================  ==================  ==================  ==================
setup WNS, func                        +28.1 ps            +149.4 ps           +206.0 ps
hold WNS, func                         +18.2 ps            +14.5 ps            +8.2 ps
setup WNS, shift                       +3.55 ns            +3.67 ns            +3.74 ns
hold WNS, shift                        +18.2 ps            +14.5 ps            +6.7 ps
=====================================  ==================  ==================  ==================

Release 1.1 had the same figures but hold at SS in func and shift (+18.4 ps) and setup at TT
(+147.4 ps). Clock slew was 48.2 ps at most, port-register skew 25.0 ps at SS, static drop 2.261%
on VDD and 1.506% on VSS, and power 145.2 mW at the workload, leakage 2.544 mW of it.

Worst setup paths at SS
-----------------------

``python3 scripts/worst_paths.py build/signoff/mle_spare``, with the classes of
``tools/path_classes.tcl``:

====  ========================================  =============================================  ===========================  ==========
Mode  Start                                     End                                            Class                        Slack (ps)
====  ========================================  =============================================  ===========================  ==========
func  g_group[0].u_group.u_lane1.mul_y_q[7]/QN  g_group[0].u_group.u_lane1.u_mul.row1_q[20]/D  lane multiply and reduction        28.1
func  g_adder[1].u_addsub.s2_generate[0]/QN     g_adder[1].u_addsub.r_q[80]/D                  add/subtract units                 30.0
func  g_group[0].u_group.u_lane0.t_q[1]/QN      g_group[0].u_group.u_lane0.r_q[24]/D           lane multiply and reduction        33.3
func  g_group[0].u_group.u_lane0.t_q[1]/QN      g_group[0].u_group.u_lane0.r_q[27]/D           lane multiply and reduction        33.8
func  u_sequencer.adder_op_q[0]/QN              g_adder[0].u_addsub.s1_propagate[1]/D          add/subtract units                 34.6
====  ========================================  =============================================  ===========================  ==========

Worst hold paths at FF
----------------------

=====  ======================================  ==========================================  ===========================  ==========
Mode   Start                                   End                                         Class                        Slack (ps)
=====  ======================================  ==========================================  ===========================  ==========
shift  scan_in[10]                             g_bank[2].u_bank.g_macro[2].rdata_q[77]/SI  other                               6.7
func   g_group[0].u_group.u_lane2.r_q[349]/QN  g_group[0].u_group.u_lane2.r_q[352]/SI      lane multiply and reduction         8.2
shift  g_group[0].u_group.u_lane2.r_q[349]/QN  g_group[0].u_group.u_lane2.r_q[352]/SI      lane multiply and reduction         8.2
func   g_group[0].u_group.u_lane2.r_q[351]/QN  g_group[0].u_group.u_lane2.r_q[354]/SI      lane multiply and reduction         8.6
shift  g_group[0].u_group.u_lane2.r_q[351]/QN  g_group[0].u_group.u_lane2.r_q[354]/SI      lane multiply and reduction         8.6
=====  ======================================  ==========================================  ===========================  ==========

The setup paths are release 1.1's: the lanes' multiply and reduction and the add/subtract units
bound the block at SS. The worst hold is the scan input of chain 10 into a coefficient bank's read
register in shift mode, which the study's classes leave as "other" since it starts at a port.
