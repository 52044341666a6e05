# the engine's idle term takes job_valid_q (rtl.patch)
# Synthesis builds the term as an AND4 of the sequencer's flags, one input of which is an AND3 of
# in_batch_q, zero_pending_q and good_pending_q. A spare AND2 between the two adds the complement
# of job_valid_q, which is its flop's QN
# each entry: name, the registers whose QN feed the gate to extend, the register whose QN is the
# new input, and the spare master
set eco2_changes {
  {engine_idle {u_sequencer.in_batch_q u_sequencer.zero_pending_q u_sequencer.good_pending_q}
   u_sequencer.job_valid_q AND2x2_ASAP7_75t_L}
}
