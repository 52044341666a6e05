  // mutant 99 beside the design: good_pending_q set at the decision in the first round of END
  reg mutant_pending_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      mutant_pending_q <= 1'b0;
    end else if (decide & decide_valid & (decide_section == SECTION_END) & round_in_end_q) begin
      mutant_pending_q <= 1'b1;
    end else if (round_end & tail_end_q) begin
      mutant_pending_q <= 1'b0;
    end
  end

  // the decisions that read end_ready, following the branches of the decide logic
  wire end_decision = decide & ~(round_valid_q & ~section_done_q)
                    & ((section_done_q & ~batch_next & (round_section_q != SECTION_START)
                        & (round_section_q != SECTION_SQUARE) & line_section_q & ~addition_next_q & ~more_steps_q)
                       | (~(section_done_q & ~batch_next) & wait_end_q));
  wire engine_busy = in_batch_q | zero_pending_q | next_valid_q | lane_valid_q | write_valid_q;

  // the reset is asserted in the first cycle
  reg started_q = 1'b0;

  always @(posedge clk) begin
    started_q <= 1'b1;
  end

  always @(*) begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

  // good_pending_q is read by end_ready, zero_job and engine_idle only
  always @(*) begin
    if (started_q && mutant_pending_q != good_pending_q) begin
      assert (!zero_pending_q);
      assert (engine_busy);
      assert (!end_decision);
    end
  end
