  // random runs and a protocol breach, for the comparison with a mutated copy
  longint random_cycles;
  int random_set;
  int random_loop;
  bit reads_on;
  bit reads_running;
  int random_counts [string];

  // reads of every register and of two addresses that match none, beside the run; only the
  // comparison judges them
  task automatic random_reads();
    logic [11:0] addresses [10] = '{REG_ID, REG_CONFIG, REG_CTRL, REG_CMD, REG_STATUS, REG_POINTS_REJECTED,
                                    REG_COEF_REJECTED, REG_BATCHES_DONE, REG_STATUS | 12'h2, 12'h040};
    access_t access;
    reads_running = 1;
    while (reads_on) begin
      axil_read(addresses[$urandom_range(9)], some_delay(), access);
      axil_wait($urandom_range(8));
    end
    reads_running = 0;
  endtask

  function automatic void count(input string what);
    random_counts[what] = random_counts.exists(what) ? random_counts[what] + 1 : 1;
  endfunction

  task automatic stop_reads();
    reads_on = 0;
    while (reads_running)
      @(negedge clk);
  endtask

  // random_set is the coefficient set in force once everything queued has been taken, 0 for none.
  // Good batches are queued only where the bench has their results: set 1 at any loop length in use,
  // set 2 with the edge points at one step. Without a set, one is loaded half of the time, so that
  // most batches are computed.
  task automatic random_packet();
    logic [127:0] beats[$];
    int length;
    int kind;
    count("packets");
    kind = random_set == 0 && $urandom_range(1) ? 0 : $urandom_range(1, 13);
    case (kind)
      0, 1: begin
        random_set = $urandom_range(3) == 0 ? 2 : 1;
        queue_coefficient_set(random_set);
      end
      2: begin
        coefficients_of(1, beats);
        length = $urandom_range(1, 400);
        while (beats.size() > length)
          void'(beats.pop_back());
        queue_coefficients(beats, 1, "short coefficient packet");
        random_set = 0;
      end
      3: begin
        bad_points_of($urandom_range(BAD_PACKETS - 1), beats);
        queue_points(beats, -1, 0, "bad points packet");
      end
      4: queue_short_points($urandom_range(1, POINTS_BEATS - 1), "short points packet");
      5: one_beat_packets($urandom_range(1), $urandom_range(1, 6));
      default: begin
        if (random_set == 1)
          queue_batch($urandom_range(BATCHES - 1), random_loop);
        else if (random_set == 2 && random_loop == 1)
          queue_batch(EDGE_BATCH, 1);
        else if (random_set == 0)
          queue_batch($urandom_range(BATCHES - 1), random_loop);
        else
          queue_short_points(1, "one-beat points packet");
      end
    endcase
  endtask

  // jobs still to come, from the results expected and the input still queued
  function automatic int random_backlog();
    return (expect_queue.size() + RESULT_BEATS - 1) / RESULT_BEATS
           + (source_queue.size() + POINTS_BEATS - 1) / POINTS_BEATS;
  endfunction

  task automatic random_drain();
    sink_stall = 0;
    wait_results(8 * batch_cycles(3) + 8 * COEF_BEATS, "random run, drain");
  endtask

  task automatic random_loop_length();
    random_drain();
    random_loop = $urandom_range(3) == 0 ? $urandom_range(2, 3) : 1;
    set_control(1, random_loop);
    count("loop length changes");
  endtask

  // CMD is refused until STATUS.CORE_RESET has fallen, up to 16 cycles after a core reset ends,
  // so every core reset is followed by 64 quiet cycles before a clear can be written
  task automatic random_core_reset();
    count("core resets");
    pulse_resets(1, 0, $urandom_range(3), CORE_RESET_CYCLES + $urandom_range(16), 0);
    random_set = 0;
    first_core_cycle();
    if ($urandom_range(1))
      random_packet();
    clk_wait(64);
  endtask

  task automatic random_register_reset();
    count("register resets");
    pulse_resets(0, 1, $urandom_range(3), 0, AXIL_RESET_CYCLES + $urandom_range(8));
    set_control(1, random_loop);
  endtask

  // a reset that lands while a packet head waits at the port or has just been granted
  task automatic random_head_reset(input bit core);
    if (source_queue.size() != 0)
      wait_sent(8 * COEF_BEATS + 4 * batch_cycles(3), "random run, before a reset at a head");
    if ($urandom_range(1))
      one_beat_packets($urandom_range(1), 1);
    else
      random_packet();
    @(negedge clk);
    count(core ? "core resets at a head" : "register resets at a head");
    if (core) begin
      core_reset_after($urandom_range(5), 2 * $urandom_range(1) + 1);
      random_set = 0;
      clk_wait(64);
    end else begin
      clk_wait($urandom_range(5));
      pulse_resets(0, 1, $urandom_range(3), 0, AXIL_RESET_CYCLES);
      set_control(1, random_loop);
    end
  endtask

  task automatic random_stall(input longint longest);
    count("output stalls");
    sink_stall = 1;
    clk_wait($urandom_range(longest / 4, longest));
    sink_stall = 0;
  endtask

  task automatic run_random(input bit core_resets);
    longint stop;
    int computed;
    power_on();
    if (!$value$plusargs("cycles=%d", random_cycles))
      random_cycles = 200_000;
    stop = cycle + random_cycles;
    arm_watchdog(random_cycles + 16 * batch_cycles(3) + 16 * COEF_BEATS);
    random_set = 0;
    random_loop = 1;
    set_control(1, random_loop);
    reads_on = 1;
    fork
      random_reads();
    join_none

    while (cycle < stop) begin
      int action;
      source_gap_pct = $urandom_range(2) == 0 ? $urandom_range(60) : 0;
      sink_ready_pct = $urandom_range(2) == 0 ? $urandom_range(20, 90) : 100;
      action = $urandom_range(99);
      if (action < 40) begin
        if (random_backlog() < 3)
          random_packet();
        clk_wait($urandom_range(3000));
      end else if (action < 48) begin
        random_stall(core_resets ? 4000 : 60_000);
      end else if (action < 54) begin
        random_loop_length();
      end else if (action < 58) begin
        count("clears");
        clear_errors();
      end else if (action < 64) begin
        random_register_reset();
      end else if (action < 68) begin
        random_head_reset(0);
      end else if (core_resets && action < 76) begin
        random_core_reset();
      end else if (core_resets && action < 84) begin
        random_head_reset(1);
      end else if (core_resets && action < 86) begin
        count("both resets");
        pulse_resets(1, 1, $urandom_range(3), CORE_RESET_CYCLES, AXIL_RESET_CYCLES);
        random_set = 0;
        set_control(1, random_loop);
        clk_wait(64);
      end else begin
        clk_wait($urandom_range(6000));
      end
    end

    stop_reads();
    random_drain();
    clk_wait(16);
    clear_errors();
    check_idle("random run");
    foreach (random_counts[what])
      $display("random run: %0d %s", random_counts[what], what);
    computed = 0;
    for (int j = 0; j < jobs; j++)
      computed += job_computed[j];
    $display("random run: %0d jobs, %0d of them computed, %0d input and %0d output beats", jobs, computed,
             source_beats, sink_beats);
  endtask

  // The master withdraws tvalid in the cycle in which the head of a packet is granted, which
  // AXI4-Stream forbids. The bench flags the breach as well, and the comparison must see it.
  task automatic run_withdraw();
    power_on();
    arm_watchdog(40_000);
    max_errors = 1000;
    set_control(1, 1);
    for (int k = 0; k < 4; k++) begin
      one_beat_packets(k % 2, 1);
      @(negedge clk);
      while (!(s_axis_tvalid && s_axis_tready && !source_in_packet))
        @(negedge clk);
      note("tvalid withdrawn at a granted head");
      s_axis_tvalid = 0;
      @(negedge clk);
      s_axis_tvalid = 1;
      wait_results(4000, "withdrawn head");
    end
  endtask
