  // mutant 103 beside the design: next_period_q loaded in every cycle, and the ROM index it gives
  reg [5:0]                 mutant_period_q;
  reg [LANE_INDEX_BITS-1:0] mutant_index_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      mutant_period_q <= 6'd0;
    end else begin
      mutant_period_q <= decide_period;
    end
  end

  always @(posedge clk) begin
    mutant_index_q <= section_base(next_section_q) + mutant_period_q[LANE_INDEX_BITS-1:0];
  end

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

  // round_period_q, the last-entry flags and the lane context load at round_end, and lane_rom_q
  // loads from lane_index_q one cycle earlier
  always @(*) begin
    if (started_q && round_end) begin
      assert (mutant_period_q == next_period_q);
    end
    if (started_q && count_q == ROUND_END - 9'd1) begin
      assert (mutant_index_q == lane_index_q);
    end
  end
