ECO 2 on release 1.3's layout
=============================

``make eco2`` ran ``eco2/layout.tcl`` with the change list ``eco2/changes.tcl`` on release 1.3's
final database (``make spare``) on eight threads, at commit eee94f8. The stage took about two
minutes from the start database to the GDS. A second run of the stage wrote a byte-identical final
DEF (sha256 e31ce408d422b8c9...).

Change
------

The stage found the idle term's gates from the register names and took the nearest unused spare
AND2:

.. code-block:: text

   engine_idle: spare_g20_and2_1 (AND2x2_ASAP7_75t_L) 29.56 um from the centre of its pins,
     A on _08322_ from _10030_ (AND3x1_ASAP7_75t_SL),
     B on _07740_ from the QN of u_sequencer.job_valid_q$_SDFF_PP0_,
     Y on eco2_engine_idle to _10031_/D
   spare cells used 1, nets created 1, nets with pin changes 4
   start nets with other wires 19, clock nets among them 0
   router violations 0, nets with antenna violations 0

The four nets with pin changes are the AND3's output, the QN net of ``job_valid_q``, the new net
and the group's tie-low net, which lost the spare's two inputs. The router moved the wires of 16
other start nets, none of them a clock net.

Timing through the spare
------------------------

By the router's timer on the stage's own extraction, before the sign-off:

=======================  ==========  ===================================================  ========
Check                    Corner      Path                                                 Slack
=======================  ==========  ===================================================  ========
setup                    SS          ``good_pending_q`` to ``u_host_in.element_q[7]``     +33.2 ps
hold                     FF          ``in_batch_q`` to ``u_status.busy_q``                +131.0 ps
=======================  ==========  ===================================================  ========

The setup path runs through the idle term into the coefficient grant of the input unit. The spare
and its longer wires add 52.9 ps at SS to that path.

Checks before the sign-off
--------------------------

==========================================  =====================================================
Check                                       Result
==========================================  =====================================================
``make eco2_equiv``                         EQUIVALENT to the synthesized netlist (clones, 6 s)
                                            and to the twice-patched RTL (51 s)
``make eco2_bench``                         lock, design, bench (15 of 15), coverage and mutants
                                            passed
``make eco2_frozen``                        0 cells added, removed, resized or moved; 26 nets
                                            rerouted; base layers, pins, pin order, outline and
                                            clock tree unchanged
``make bad_eco2_handoff``                   status_handoff fails on release 1.3's RTL with 4 reads
                                            that show no busy bit, as expected
``make bad_eco2_spare_report``              the spare report refuses the wired spare when it is
                                            not named, and a used cell that is no spare
==========================================  =====================================================

On release 1.3's RTL the new test reports, among its four misses:

.. code-block:: text

   ERROR at cycle 7465: rejected job, second half, read phase 1: STATUS 00000100, no busy bit,
     AR at 7154, R at 7158, 4 cycles before the results of batch 1
   ERROR at cycle 165121: computed batch, read phase 2: STATUS 00000302, no busy bit,
     AR at 164024, R at 164028, 22 cycles before the results of batch 2
   BENCH FAIL status_handoff: 4 errors
