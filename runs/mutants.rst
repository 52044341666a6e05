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
copy found the difference of mutant 27 when its master withdrew ``tvalid`` after a grant. The copy
is not kept in the repository.

Three mutants were also taken to a model checker (SymbiYosys with ABC's PDR), from a start of zeros
with the reset applied in the first cycle. The failing check of mutant 27 ends with a master that
withdraws ``tvalid`` after the grant, as described above.

=======  =============================================================  ====================
Mutant   Claim                                                          Result
=======  =============================================================  ====================
27       the mutated input unit equals the original at all its outputs  proved (21 min)
         in every cycle, with every input free except that a beat
         offered and not taken is held unless the core reset closes
         the port
27       the same without the rule for the master                       fails at step 5
103      a copy of the sequencer that carries the mutant's register     proved (9 s)
         beside the design holds the same period in the last cycle of
         each round and the same ROM index in the cycle before it
99       a copy of the sequencer that carries the mutant's flag beside  no answer in 30 min
         the design shows, wherever the two flags differ, no pending
         reject token, a busy engine and no END decision
=======  =============================================================  ====================

The checks of mutants 99 and 103 cover the sequencer alone, with its other inputs free. That the
flag and the register are read nowhere else was taken from the RTL. The same sequencer with both
versions side by side, compared at all outputs, gave no answer in 30 minutes for either mutant.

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
The simulations started from all-ones states and the model checks from all-zeros, and other start
states were not tried. The comparison harness and the model-checker files are not kept in the
repository. The all-modules group sits exactly at its bar, so one more survivor in a later draw
fails it.
