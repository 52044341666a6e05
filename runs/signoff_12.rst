Sign-off of release 1.4
=======================

``signoff run signoff/mle_eco2.toml --record`` at commit eee94f8 on the layout of
``runs/eco2_1.rst``, eight jobs, in 57 min beside the project's checks of the same layout. Every
check passed:

::

    PASS  frozen       5 of 5 items passed, 586 s
    PASS  slack        42 of 42 items passed, 589 s
    PASS  lvs          7 of 7 items passed, 847 s
    PASS  rtl          6 of 6 items passed, 1303 s
    PASS  power        4 of 4 items passed, 1733 s
    PASS  ir           2 of 2 items passed, 2240 s
    PASS  gatesim      22 of 22 items passed, 2528 s
    PASS  routing      5 of 5 items passed, 2590 s
    PASS  mutants      2 of 2 items passed, 3440 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_step_cycles=49248 bench_lanes=3 synth_cells=90115 die_area_um2=61860
      core_area_um2=61860 cell_area_um2=16453 wire_length_um=1.4738e+06 power_mw=145.2
      period_ns=0.709 setup_slack_ns=0.028145 hold_slack_ns=0.006824 timed_endpoints=92694
    SIGNOFF PASS mle_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(Lines of the log; lock, size, structure, placement, grid, crossings, design, macros, equiv,
parasitics, bench, electrical, corners, coverage, constrained, exceptions, sdc, clocks and drc
passed as well.)

The frozen check kept release 1.3's pins, pin order, outline, base layers and clock tree with 0
changes each, and gave 0 cells added, removed, resized or moved and 26 nets rerouted, within the
goals of at most 0 and 40. The equivalence checks proved the new netlist equal to the synthesized
netlist of the twice-patched RTL and to that RTL. The size check found 89,677 cells against at most
135,000 (1.5 times the 90,000 planned). The bench's 11 runs, status_handoff among them, passed on the
RTL, and on the synthesized and final netlists from three random starts and from all ones.

=====================================  ==================  ==================  ==================
Figure                                 SS                  TT                  FF
=====================================  ==================  ==================  ==================
setup WNS, func                        +28.1 ps            +147.4 ps           +206.1 ps
hold WNS, func                         +18.2 ps            +14.5 ps            +8.2 ps
setup WNS, shift                       +3.55 ns            +3.67 ns            +3.74 ns
hold WNS, shift                        +18.2 ps            +14.5 ps            +6.8 ps
=====================================  ==================  ==================  ==================

Clock slew was 48.2 ps at most, port-register skew 25.0 ps at SS, static drop 2.261% on VDD and
1.507% on VSS, and power 145.2 mW at the workload. The worst slew was 304.6 ps against 320. Release
1.3 had the same figures but hold at FF in shift (+6.7 ps, the same path) and setup at TT
(+149.4 ps).

Worst paths
-----------

``python3 scripts/worst_paths.py build/signoff/mle_eco2``:

Setup at SS
~~~~~~~~~~~

====  ========================================  =============================================  ===========================  ==========
Mode  Start                                     End                                            Class                        Slack (ps)
====  ========================================  =============================================  ===========================  ==========
func  g_group[0].u_group.u_lane1.mul_y_q[7]/QN  g_group[0].u_group.u_lane1.u_mul.row1_q[20]/D  lane multiply and reduction        28.1
func  g_adder[1].u_addsub.s2_generate[0]/QN     g_adder[1].u_addsub.r_q[80]/D                  add/subtract units                 30.0
func  g_group[0].u_group.u_lane0.t_q[1]/QN      g_group[0].u_group.u_lane0.r_q[24]/D           lane multiply and reduction        33.3
func  g_group[0].u_group.u_lane0.t_q[1]/QN      g_group[0].u_group.u_lane0.r_q[27]/D           lane multiply and reduction        33.8
func  u_sequencer.adder_op_q[0]/QN              g_adder[0].u_addsub.s1_propagate[1]/D          add/subtract units                 34.6
====  ========================================  =============================================  ===========================  ==========

Hold at FF
~~~~~~~~~~

=====  ======================================  ==========================================  ===========================  ==========
Mode   Start                                   End                                         Class                        Slack (ps)
=====  ======================================  ==========================================  ===========================  ==========
shift  scan_in[10]                             g_bank[2].u_bank.g_macro[2].rdata_q[77]/SI  other                               6.8
func   g_group[0].u_group.u_lane2.r_q[349]/QN  g_group[0].u_group.u_lane2.r_q[352]/SI      lane multiply and reduction         8.2
shift  g_group[0].u_group.u_lane2.r_q[349]/QN  g_group[0].u_group.u_lane2.r_q[352]/SI      lane multiply and reduction         8.2
func   g_group[0].u_group.u_lane2.r_q[351]/QN  g_group[0].u_group.u_lane2.r_q[354]/SI      lane multiply and reduction         8.6
shift  g_group[0].u_group.u_lane2.r_q[351]/QN  g_group[0].u_group.u_lane2.r_q[354]/SI      lane multiply and reduction         8.6
=====  ======================================  ==========================================  ===========================  ==========

The five worst setup and hold paths are release 1.3's. The idle term's paths through the new spare
are not among them, so each has more than +34.6 ps of setup at SS in the sign-off.

Project checks
--------------

``make -k eco2_views`` and the checks of ``ECO2_CHECKS`` on the same layout:

==========================  ==================================================================
Check                       Result
==========================  ==================================================================
views                       GDS, LEF, SPEF and models built and read back; largest model
                            difference 1.3 ps at SS and 0.6 ps at FF over 405 ports
eco2_lef_same               abstract equal to release 1.1's: 304.668 x 203.040 um, 409 pins,
                            2,529 shapes
eco2_vt_share               SLVT 11.5% of 108,652 cells
eco2_reset4                 RESET4 PASS
eco2_layout_check           every floorplan item passes; 21,351 scan flops on 16 chains, 82
                            spare flops off them, tied low
eco2_slice_check            12,583 of 12,583 registers within 2 um of their sites
eco2_scan_check             SCAN PASS
eco2_chains_same            21,351 flops on the chains in release 1.3's order (after the fix
                            below)
eco2_full_loop              three 63-step batches exact, 52,076 cycles a step
eco2_equiv                  EQUIVALENT (clones 3 s, RTL 35 s)
eco2_spare_report           1 spare used, 1,099 others; open only on the listed reach (84.250%)
bad_eco2_handoff            status_handoff fails on release 1.3's RTL, as expected
bad_eco2_spare_report       both bad inputs refused, as expected
==========================  ==================================================================

The first run of ``eco2_chains_same`` failed: it traced release 1.3's chains without letting the
tied spare flops stand off them, and so counted 21,351 of 21,433 scan flops on the chains. The
start's trace now takes the spare prefix as the new one does, and the check passed; release 1.3's
comparison and its bad input gave the same results as before.

Size check of every level
-------------------------

The limits plan 90,000 cells for the block and the 1.5 GHz grade, so the size check allows at most
135,000 synthesized cells, buffers and ties aside. It ran on every level that includes them, with
``signoff run signoff/LEVEL.toml --only size`` for the four released levels and in the whole
sign-off above for release 1.4. Every level passed:

==========  ==============================  ============  =======================
Level       Netlist                         Cells         With buffers and ties
==========  ==============================  ============  =======================
mle         ``build/synth/mle.v``           89,482        89,930
mle_eco1    ``build/eco1/synth/mle.v``      89,756        90,177
mle_fast    ``build/fast/synth/mle.v``      89,441        89,765
mle_spare   ``build/eco1/synth/mle.v``      89,756        90,177
mle_eco2    ``build/eco2/synth/mle.v``      89,677        90,115
==========  ==============================  ============  =======================
