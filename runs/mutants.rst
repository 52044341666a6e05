Surviving mutants
=================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic (default
seed), and the testbench must catch 26 and 14 of them. It catches 26 of 30 and 17 of 20, after three
mutants of each group were proved equivalent and replaced. Seven survive. Each was examined by
reading the RTL around it, and none can be told apart from the design at its ports within the
testbench's limits. The testbench is therefore unchanged, and the all-modules group stays exactly at
its bar.

Survivors
---------

The numbers are those of ``mutants/mutants.csv``.

======  =======  =============================================  ==========================================
Mutant  Group    Change                                         Verdict
======  =======  =============================================  ==========================================
1       all      ``rtl/mle_bank.v:20``, C2 (bank 4):            not observable at the ports: idle reads of
                 ``host_valid`` stuck at 1 in ``request``       C2 whose data no output uses
7       all      ``rtl/mle_xbar.v:65``, destination 3           not observable at the ports: extra loads
                 (adder 0, port A), segment 0: ``capture_q``    of adder 0's A operand that no operation
                 stuck at 1                                     reads
14      all      ``rtl/mle_status.v:82``, bit 18 of             observable only after 79,691,776 cycles:
                 ``points_count_q`` stuck at 0                  the bit needs 2^18 rejected points
                                                                packets
27      all      ``rtl/mle_host_in.v:177``, ``head_granted_q``  not observable at the ports: the head beat
                 held at 0                                      is always taken in the cycle after its
                                                                grant
90      control  ``rtl/mle_bank.v:38``, C0 (bank 2), macro 2:   not observable at the ports: idle reads of
                 ``ce_q`` stuck at 1                            one C0 macro whose data no output uses
99      control  ``rtl/mle_sequencer.v:919``,                   not observable at the ports: the flag is
                 ``~round_in_end_q`` inverted in the set        set one round late, in a round where
                 condition of ``good_pending_q``                nothing reads it
103     control  ``rtl/mle_sequencer.v:345``, ``decide``        not observable at the ports: the register
                 stuck at 1 for ``next_period_q``               is read only where both values agree
======  =======  =============================================  ==========================================

Reasons
-------

Mutants 1 and 90 enable the macro (all three of C2, or macro 2 of C0) in every cycle. In a cycle
with no request the address is 0 and the write enable is low, so the macro only reads, and the bank
read register reloads one cycle later. A real read whose address register cycle is t loads the read
register at the end of t + 1, and the crossbar takes it at the end of t + 2. An idle read in t + 1
reloads the read register no earlier than that same edge, so the crossbar still takes the real
data. The coefficient banks feed nothing but the crossbar, and only power changes. The sign-off sets
such reads aside when its analysis finishes, which it does not on this design.

Mutant 7 loads segment 0 of the crossbar register of adder 0's port A, and through ``load_q`` the
whole A operand register, in every cycle. An add, subtract or move is issued one cycle after its own
A load, and both come from the same launch record of the table walker, so the operation reads the
value that the design loads. A negate reads only B, and the zero and one codes issue nothing. A holds
other values only between operations.

Mutant 14 first shows when POINTS_REJECTED reaches 2^18 = 262,144 without a clear or core reset.
Every rejected packet becomes a token, and the sequencer takes at most one token in each round of
304 cycles, so the bit cannot rise before 79,691,776 clk cycles (56.5 ms). The simulator runs the
testbench at 31,000 to 82,000 cycles a second, which puts this one check at 16 to 43 minutes against
37 s for all runs together.

Mutant 27 holds ``head_granted_q`` at 0. In the design the register is 1 only in the cycle after a
packet head is granted. In that cycle ``s_axis_tready`` is high and the port buffer is empty, since
the previous packet has ended, and the master still offers the head beat, since it offered it before
the grant and has not been answered. The beat is therefore taken in that cycle and the register
falls back to 0. A core reset asserted in that cycle closes the port at once, and the distributed
reset clears the register one edge later, so the ports show nothing either. Only a master that
withdraws ``tvalid`` before the handshake, which AXI4-Stream forbids, sees ``s_axis_tready`` fall one
cycle early. The run reset_core already asserts a core reset in that cycle six times.

Mutant 99 sets ``good_pending_q`` one round (304 cycles) late, at the decision in the first round of
END instead of at the decision that starts END, and clears it at the same edge as the design. In
that round the flag is read in three places, and none of them can change. ``end_ready`` is read only when
END is decided, which is not the case in that round. ``zero_job`` needs a pending reject token, and
none can be pending while a batch runs, because tokens are taken only while the sequencer is idle or
at the end of a batch and never while a zero job waits. ``engine_idle`` is held low by
``next_valid_q``, which is 1 throughout that round.

Mutant 103 loads ``next_period_q`` from ``decide_period`` in every cycle instead of at count 296
only. ``decide_period`` depends on the round position and on flags registered from it, which change
only at the end of a round, so from the second cycle of a round on it equals the value decided at
count 296. The register is read by ``round_period_q`` and the last-entry flags at the end of the
round, and through ``lane_index_q`` and ``lane_rom_q`` by the lane context, which is also loaded
there. In the cycles that feed these loads both versions hold the same value.

Further checks
--------------

Each survivor was also simulated beside the unmutated design. A copy of the testbench drove both
with the same stimulus and compared every output five times in each ``clk`` cycle, whether valid or
not. The stimulus was the nine runs of the testbench and seven random runs, three with core and
register resets at random points and at packet heads and four with long output stalls and no core
resets. This came to 5.6 million ``clk`` cycles for each mutant, and no output differed. The same
copy found the difference of mutant 27 when its master withdrew ``tvalid`` after a grant. That copy
was not kept. The comparison and the model checks were written again from this description and are
kept in ``tests/mutants/``, as described under Comparison harness and Model checks below.

Three mutants were also taken to a model checker (SymbiYosys with ABC's PDR), from a start of zeros
with the reset applied in the first cycle. The failing check of mutant 27 ends with a master that
withdraws ``tvalid`` after the grant, as described above. The last column is the rerun with the kept
files, one check to a thread on a shared machine. The ranges are two reruns of the same files.

======  ==========================================  ===================  =====================
Mutant  Claim                                       Result               Rerun
======  ==========================================  ===================  =====================
27      the mutated input unit equals the original  proved (21 min)      proved (21 to 33 min)
        at all its outputs in every cycle, with
        every input free except that a beat
        offered and not taken is held unless the
        core reset closes the port
27      the same without the rule for the master    fails at step 5      fails at step 5
103     a copy of the sequencer that carries the    proved (9 s)         proved (12 to 15 s)
        mutant's register beside the design holds
        the same period in the last cycle of each
        round and the same ROM index in the cycle
        before it
99      a copy of the sequencer that carries the    no answer in 30 min  no answer in 30 min
        mutant's flag beside the design shows,
        wherever the two flags differ, no pending
        reject token, a busy engine and no END
        decision
======  ==========================================  ===================  =====================

In the rerun's failing trace of mutant 27 the master offers a head in step 2 and withdraws it in
step 3, in which the unit grants it while ``s_axis_tready`` is still low. The port opens in step 4
in both copies and stays open in step 5 only in the unmutated one.

The checks of mutants 99 and 103 cover the sequencer alone, with its other inputs free. That the
flag and the register are read nowhere else was taken from the RTL. The same sequencer with both
versions side by side, compared at all outputs, gave no answer in 30 minutes for either mutant. That
check is not among the kept files and was not rerun.

Comparison harness
~~~~~~~~~~~~~~~~~~

The harness holds the whole design twice in one simulation. The make include copies ``rtl/`` into
``build/mutants/src/`` once as it is and once with the mutant's patch applied, and prefixes every
module name with ``ref_`` or ``mut_`` so that both copies elaborate together. A module named ``mle``
(``tests/mutants/mle_pair.sv``) takes the design's place in the testbench. It feeds both copies the
same inputs, hands the unmutated copy's outputs to the testbench and compares all 13 outputs of the
two at 1/8, 3/8, 5/8, 7/8 and 15/16 of every ``clk`` period. The testbench changes its inputs only at
the edges of ``clk`` and at its quarter points, so every interval between input changes is sampled.
The testbench is copied with the random runs and the withdrawn head added to its list of runs, and
keeps its own drivers, models and checks. The pair is built by Verilator as ``full_loop`` builds the
testbench, with ``--x-initial unique`` so that each run starts from all ones in both copies.

===============================================  ==============================================
File                                             Contents
===============================================  ==============================================
``tests/mutants/m1.patch`` to ``m103.patch``     each survivor's change against ``rtl/``, for
                                                 ``patch -p1``
``tests/mutants/mle_pair.sv``                    both copies and the comparison
``tests/mutants/random_runs.svh``                random runs and the withdrawn head
``tests/mutants/m27.sby``, ``m27_host_in.sv``    model checks of mutant 27
``tests/mutants/sequencer.sby``,                 model checks of mutants 103 and 99, read into
``m103_check.vh``, ``m99_check.vh``              a copy of the sequencer at its end
``tests/mutants.mk``                             copies, builds, runs and model checks
===============================================  ==============================================

The Makefile includes ``tests/mutants.mk``, and its targets are outside continuous integration.

======================  ===============================================================
Target                  Passes when
======================  ===============================================================
``mutant_compare``      every run of every survivor ends, the testbench passes it and no
                        sample differs
``mutant_compare_bad``  mutant 27 with a master that withdraws ``tvalid`` at a granted
                        head shows a mismatch on ``s_axis_tready``
``mutant_proofs``       the checks of the table above give the recorded answer, and the
                        check of mutant 99 is proved. A check that ends without an answer
                        is reported as undecided and fails the target
======================  ===============================================================

======================  ============================  ===========================================
Setting                 Default                       Meaning
======================  ============================  ===========================================
``MUTANTS``             1 7 14 27 90 99 103           mutants compared
``MUTANT_THREADS``      4                             builds (one thread each), runs or checks
                                                      side by side
``MUTANT_CYCLES``       600000                        ``clk`` cycles of a random run before its
                                                      results are drained
``MUTANT_RESET_SEEDS``  1 2 3                         seeds of the runs with core resets
``MUTANT_STALL_SEEDS``  1 2 3 4                       seeds of the runs with long stalls
``MUTANT_START``        1                             start state, 1 for all ones, 0 for all
                                                      zeros
``MUTANT_CHECKS``       off                           ``on`` keeps the mutated RTL's own checks
``MUTANT_RUN_TIMEOUT``  3600                          seconds before a run counts as failed
``MUTANT_PROOFS``       m27_rule m27_free m103 m99    model checks run
======================  ============================  ===========================================

The runs with resets assert core resets at random points, at packet heads (up to five cycles and
a quarter or three quarters after the head is offered) and together with register resets, and add
register resets, clears, loop length changes and output stalls of up to 4,000 cycles. The runs with
stalls hold the output for up to 60,000 cycles at a time and add register resets, clears and loop
length changes, but no core resets. Both kinds queue coefficient sets, short and one-beat packets,
the testbench's rejected points packets and batches of one to three steps, with random gaps on the
input and random ready on the output. Every run is checked by the testbench against its expected
results. ``mutant_compare`` at the default settings gave these figures for each mutant:

======================  ===========  =================================================================
Runs                    clk cycles   Content
======================  ===========  =================================================================
nine testbench runs     1,161,903    as in the sign-off's bench check
``random_resets`` 1-3   2,196,185    148 jobs (46 computed), 39 core resets at random points and 54
                                     at a head, 10 with a register reset, 71 register resets
                                     (28 at a head), 50 output stalls
``random_stalls`` 1-4   2,712,208    76 jobs (21 computed), 32 output stalls, 33 register resets
                                     (13 at a head)
total                   6,070,296    no mismatch in any of the 112 runs, for every mutant
======================  ===========  =================================================================

Every mutant sees the same stimulus in its 16 runs, because only the unmutated copy answers the
testbench. ``mutant_compare`` took 23 minutes on four threads of a shared machine, 13 of them for
the seven builds. ``mutant_compare_bad`` reported the mismatch in the cycle after the withdrawal::

   MISMATCH at cycle 76, sample 0 (53619): s_axis_tready is 1 in the design and 0 in the mutant

With ``MUTANT_CHECKS=on`` the mutated copy keeps the RTL's own simulation checks. Mutants 1, 14,
27, 90, 99 and 103 pass every run as before. Mutant 7 stops every run about 25 cycles in, as soon as
the checks start after the power-on reset, at the sequencer's check that every operand load comes
``READ_LATENCY`` cycles after its read::

   %Error: mle_sequencer.v:997: Assertion failed in mle_tb.dut.u_mutant.u_sequencer: sequencer:
   operand load not 4 cycles after its read

The load of adder 0's A operand in every cycle is what that check forbids, so the mutated RTL is
caught by its own checks in simulation. The sign-off's mutant check simulates a netlist from which
these checks have been removed. The verdict at the ports stands.

The harness covers the whole design with the simulation models of the SRAM macro and the clock
gate from ``tb/models/``, at ``LANES = 3``, 0.709 ns and ``axil_clk`` at half that rate in step with
``clk``. It leaves out every input that the testbench never drives: other seeds, other clock ratios,
scan shift (``scan_en`` and ``scan_in`` stay 0) and a master that breaks AXI4-Stream or AXI4-Lite,
except in the withdrawn head. Nothing is compared before both resets have been asserted once. All
runs started from all ones, and ``MUTANT_START=0`` was not run. The bit of mutant 14 needs 2^18
rejected packets, far beyond these runs, so the harness cannot show that mutant.

Model checks
~~~~~~~~~~~~

The checks run on SymbiYosys with ABC's PDR in ``build/mutants/proofs/``, each with a time limit
(3,600 s for mutant 27, 600 s for 103 and 1,800 s for 99). Every flip-flop starts at zero and the
reset is asserted in the first cycle.

* Mutant 27: the input unit (``mle_host_in``) and its mutated copy, fed by the same inputs. The
  unit's reset and port enable are built from a free core reset as in ``mle``, by the distribution
  register and the enable that drops with it. A free ``port_enable`` would let the port reopen
  before the reset reaches the unit, which ``mle`` never does, and with it the check fails at
  step 5 even with the rule. The stream beat, ``host_slot``, ``token_ready``, ``points_release``
  and ``engine_idle`` are free. With the rule, a beat offered and not taken is held while
  ``port_enable`` is high. All 13 outputs of the unit are compared in every cycle.
* Mutants 103 and 99: the sequencer with its schedule ROM, with every input free after the first
  cycle, the reset included. The mutant's register or flag is added beside the design's, and the
  assertions of the table are checked. That nothing else reads them is taken from the RTL.

Scores
------

Both runs use the default seed, and the second ran on the unchanged testbench and gave the same
verdict for every mutant as the first.

=============  ===  ===========  ==========  ================  =========
Group          Bar  Last run     This run    Proved and        Survivors
                                             replaced
=============  ===  ===========  ==========  ================  =========
all modules    26   26 of 30     26 of 30    3                 4
control logic  14   17 of 20     17 of 20    3                 3
=============  ===  ===========  ==========  ================  =========

Not settled
-----------

Mutants 1, 7, 90 and 99 rest on reading the RTL and on simulation. No check covered the whole design
with the mutation in place, because the sign-off's own proof stops after about a minute on it.
Mutant 7 trips the RTL's own operand-load check in simulation, which the sign-off's netlist does not
carry, so whether it counts as caught depends on which simulation the mutant check is meant to use.
The simulations started from all-ones states and the model checks from all-zeros, and other start
states were not tried. The check of mutant 99 still has no answer, and ``mutant_proofs`` fails on it
for that reason. The all-modules group sits exactly at its bar, so one more survivor in a later draw
fails it.

Release 1.1
-----------

The sign-off of ECO 1 draws its mutants from the patched copy of the RTL, so the draw differs where
``mle_csr.v`` and ``mle_status.v`` changed (``runs/signoff_5.rst``). It catches 26 of 30 and 17 of 20
again. Survivors 1, 7 and 27 of the all-modules group and 90 and 99 of the control group are those
above, and control survivor 104 is mutant 103 above under a new number. Survivor 10 is new: bit 20
of the batch counter's next value stuck at 0, at the output of the multiplexer that the clear adds.
The counter reaches bit 20 only after 2^20 computed batches, about 5 x 10^10 ``clk`` cycles, so no
port test within the testbench's limits reaches it, as for mutant 14 above, which left the draw.
A preload of the counter through a hierarchical reference would reach bit 20 within one batch, but
the sign-off compiles the same testbench on the flat layout netlist, where that register has no such
name, so the testbench keeps to the ports and the survivor stays listed. The
all-modules group therefore stays exactly at its bar. The harness above covers the release 1.0
survivors only and was not run on the patched copy.


The 1.5 GHz grade's sign-off draws from the same patched copy and gets the same draw
(``runs/signoff_8.rst``): 26 of 30 and 17 of 20, with survivors 1, 7, 10 and 27 of the all-modules
group and 90, 99 and 104 of the control group, each as above. Its bench runs at 666 ps, which changes
no cycle of the design, so none of them is reached there either.
