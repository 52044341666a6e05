Sign-off of release 1.3 from a clean checkout
=============================================

``make signoff LEVELS=mle_spare THREADS=8`` ran on a clean clone of commit 5033ff0 beside the
project's lock folder, with an empty home folder and its build folder empty. It synthesized the
design, built release 1.0's layout, ECO 1 and the spare-cell stage, signed off release 1.3, and
ran its views, checks and bad inputs, ending with exit status 0 after 54 min 41 s (16.4 GB at
most). ``make final eco1 fast`` from the same clone then built the 1.5 GHz grade in 5 min 17 s.
A clean CI run of the same commit ran beside it for the first 39 minutes.

::

    PASS  frozen       6 of 6 items passed, 390 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_step_cycles=49248 bench_lanes=3 synth_cells=90177 die_area_um2=61860
      core_area_um2=61860 cell_area_um2=16453 wire_length_um=1.4737e+06 power_mw=145.2
      period_ns=0.709 setup_slack_ns=0.028145 hold_slack_ns=0.006713 timed_endpoints=92694
    SIGNOFF PASS mle_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

(Lines of the log; the other 27 checks passed as well.) The record check found all 18 recorded
figures equal to runs/signoff.csv, so the figures equal those of runs/signoff_10.rst, and the
goals of 1,100 cells added and 320 nets rerouted held (1,059 and 298).

The four final DEFs were byte-identical to those of the working tree, which the sign-offs of
release 1.0, release 1.1, the 1.5 GHz grade and release 1.3 read:

=====================  ================================================================
Layout                 SHA-256 of 6_final.def
=====================  ================================================================
release 1.0            b01a4dedd1769c21cd8cb916ef97ce162225b122f2f76dddc80b87feae63888b
release 1.1            ea90bf939acc2329790338013043950036a562167dedc9ce0a088d2dde95fb29
1.5 GHz grade          5644d25a0b5afde9f5cb67c4aa647386b810d87f0352d68d296cecd253069b35
release 1.3            af627d59966c3f7f179fa429ef8dc1b734232a6c772f04ada05ea5b1460f2d24
=====================  ================================================================

The project's checks on release 1.3, as the log reports them:

=========================  ================================================================
Check                      Result
=========================  ================================================================
views                      pass; timing models 1.3 ps at SS and 0.6 ps at FF over 405 ports
abstract against 1.1's     LEF PASS
SLVT share                 11.5% of 108,652 cells
four-state reset           RESET4 PASS
floorplan                  0 of 12 missed
slice placement            12,583 of 12,583 within 2 um
scan shift                 SCAN PASS, 16 chains
chains against 1.1's       21,351 flops in the start's order
full loop                  BENCH PASS
equivalence with the RTL   both jobs EQUIVALENT (patched RTL)
spare report               SPARE OPEN (listed: spare_reach), share, capacity, connections
                           and keep clear passed
bad inputs                 bad_spare_scan, bad_spare_chains and the six of bad_spare_report
                           failed as expected
=========================  ================================================================

Commit 5033ff0 predates ``bad_spare_floorplan`` (commit fb5fd09), which passed on the working
tree's layout.

Worst setup paths at SS
-----------------------

From ``build/signoff/mle_spare.worst.rst`` of this run, with the classes of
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

Clean CI
--------

``.ci/run`` on another clean clone of 5033ff0, with an empty home folder, ended "33 passed,
0 failed" in 39 minutes. The spare stage took 55 s, its flow gate passed with the listed overflow
of release 1.0's global route, the frozen check 180 s and the spare report 8 s, and the four final
DEFs of that clone were the same as above.

Not run here: the sign-offs of release 1.0, release 1.1 and the grade (``LEVELS`` named
release 1.3 alone). Their layouts came out byte-identical to those that runs/signoff_9.rst signed
off.
