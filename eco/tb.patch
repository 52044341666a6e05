diff --git a/design.json b/design.json
index 7cedcae..f855211 100644
--- a/design.json
+++ b/design.json
@@ -54,7 +54,8 @@
       "+test=crossing",
       "+test=reset_core",
       "+test=reset_axil",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=clear_batches"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/mle_tb.sv b/tb/mle_tb.sv
index 7304fef..8a5a338 100644
--- a/tb/mle_tb.sv
+++ b/tb/mle_tb.sv
@@ -30,6 +30,7 @@ module mle_tb;
 
   localparam logic [31:0] ID_VALUE = 32'h4D4C4531;
   localparam logic [31:0] CTRL_RESET = 32'h0000_3F00;
+  localparam int REVISION = 1;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -1123,6 +1124,71 @@ module mle_tb;
     axil_wait(2);
   endtask
 
+  // CMD writes that must be carried out
+  // A clear of BATCHES_DONE is recorded by the last handshake of its write, which bounds the counts it may race.
+  longint batches_cleared;
+
+  task automatic command(input logic [31:0] data, input logic [3:0] strobes, input int lead, input string what,
+                         output longint taken);
+    access_t access;
+    axil_write(REG_CMD, data, strobes, lead, some_delay(), access);
+    taken = access.aw_taken > access.w_taken ? access.aw_taken : access.w_taken;
+    carried_out(access, data, strobes, what, taken);
+    axil_wait(2);
+  endtask
+
+  function automatic void carried_out(input access_t access, input logic [31:0] data, input logic [3:0] strobes,
+                                      input string what, input longint taken);
+    if (!access.ok || access.response !== OKAY)
+      fail($sformatf("%s: CMD %h (strobes %b) answered %b", what, data, strobes, access.response));
+    if (strobes[0] && data[0]) begin
+      points_rejected_model = 0;
+      coef_rejected_model = 0;
+      points_error_model = 0;
+      coef_error_model = 0;
+    end
+    if (strobes[0] && data[1]) begin
+      batches_cleared = taken;
+      batches_done_model = 0;
+    end
+  endfunction
+
+  task automatic clear_batches(input string what);
+    longint taken;
+    command(32'h2, 4'hF, some_lead(), what, taken);
+  endtask
+
+  // BATCHES_DONE in a read whose AR handshake is at cycle taken, at least two axil_clk cycles after the last clear.
+  // A batch whose first result beat came by the clear's last handshake has been cleared, one whose points ended 3 or
+  // more cycles after it is counted once its first beat is 5 cycles old, and any other batch may go either way.
+  function automatic void batches_bounds(input longint taken, output int low, output int high);
+    low = 0;
+    high = 0;
+    for (int j = 0; j < jobs; j++) begin
+      if (!job_computed[j] || job_points_cycle[j] < core_rise_cycle)
+        continue;
+      if (job_first_cycle[j] >= 0 && job_first_cycle[j] <= batches_cleared)
+        continue;
+      if (job_points_cycle[j] < taken)
+        high++;
+      if (job_points_cycle[j] >= batches_cleared + 3 && job_first_cycle[j] >= 0 && job_first_cycle[j] + 4 < taken)
+        low++;
+    end
+  endfunction
+
+  task automatic check_batches(input string what, output logic [31:0] value);
+    access_t access;
+    int low;
+    int high;
+    axil_read(REG_BATCHES_DONE, some_delay(), access);
+    batches_bounds(access.ar_taken, low, high);
+    value = access.data;
+    if (!access.ok || access.response !== OKAY)
+      fail($sformatf("%s: read of BATCHES_DONE answered %b", what, access.response));
+    else if (access.data < low || access.data > high)
+      fail($sformatf("%s: BATCHES_DONE %0d, expected %0d to %0d", what, access.data, low, high));
+  endtask
+
   // the levels read back once the block is quiet
   task automatic check_counters(input string what);
     check_register(REG_POINTS_REJECTED, points_rejected_model, OKAY, what);
@@ -1301,8 +1367,10 @@ module mle_tb;
     // six lanes are planned, and three to nine in steps of three are allowed
     read_register(REG_CONFIG, config_value);
     lanes = config_value[3:0];
-    if (config_value[31:8] != 0 || config_value[7:4] != 4 || !(lanes inside {3, 6, 9})) begin
-      fail($sformatf("CONFIG reads %h, not READ_LATENCY 4 with 3, 6 or 9 lanes", config_value));
+    if (config_value[31:12] != 0 || config_value[11:8] != REVISION || config_value[7:4] != 4
+        || !(lanes inside {3, 6, 9})) begin
+      fail($sformatf("CONFIG reads %h, not revision %0d and READ_LATENCY 4 with 3, 6 or 9 lanes", config_value,
+                     REVISION));
       lanes = 6;
     end
   endtask
@@ -1442,14 +1510,47 @@ module mle_tb;
     wait_results(batch_cycles(3), "reload, first set");
     check_counters("reload, first set");
 
+    note("CMD writes that leave BATCHES_DONE alone");
+    begin
+      longint taken;
+      command(32'h0, 4'hF, some_lead(), "no command", taken);
+      check_counters("no command");
+      command(32'h2, 4'b1110, some_lead(), "CLEAR_BATCHES without byte 0", taken);
+      command(32'hFFFF_FFFF, 4'b1110, some_lead(), "all bits without byte 0", taken);
+      check_counters("CMD without byte 0");
+      for (int lead = -4; lead <= 4; lead += 2)
+        command(32'h1, 4'hF, lead, $sformatf("CLEAR_ERRORS alone, lead %0d", lead), taken);
+      check_counters("CLEAR_ERRORS alone");
+    end
+
     note("second set after the first, one step");
     load_coefficients(2);
     check_register(REG_STATUS, status_model(0, 0), OKAY, "reload, second set loaded");
+
+    // the second set must stay in place, so the next batch is exact only if the clear touched nothing else
+    begin
+      longint taken;
+      command(32'h2, 4'b0001, -3, "CLEAR_BATCHES with W first", taken);
+      check_register(REG_STATUS, status_model(0, 0), OKAY, "CLEAR_BATCHES");
+      check_register(REG_CTRL, ctrl_model, OKAY, "CLEAR_BATCHES");
+      check_counters("CLEAR_BATCHES");
+    end
     set_control(1, 1);
     queue_batch(EDGE_BATCH, 1);
     wait_results(batch_cycles(1), "reload, second set");
     clk_wait(16);
     check_idle("reload");
+
+    note("both clears in one write");
+    one_beat_packets(0, 1);
+    one_beat_packets(1, 1);
+    wait_results(4000, "rejected packets before both clears");
+    check_idle("before both clears");
+    begin
+      longint taken;
+      command(32'h3, 4'hF, some_lead(), "both clears", taken);
+    end
+    check_idle("both clears");
   endtask
 
   // random gaps on the input, random ready on the output, and an output stall across a batch end
@@ -1637,7 +1738,11 @@ module mle_tb;
     write_register(REG_CMD, 32'h1, 4'hF, OKAY, "CMD");
     write_register(REG_CMD, 32'h0, 4'hF, OKAY, "CMD");
     write_register(REG_CMD, 32'hFFFF_FFFF, 4'b1110, OKAY, "CMD without byte 0");
+    write_register(REG_CMD, 32'h2, 4'hF, OKAY, "CLEAR_BATCHES");
+    write_register(REG_CMD, 32'h3, 4'b0001, OKAY, "both clears");
+    write_register(REG_CMD, 32'hFFFF_FFFC, 4'hF, OKAY, "CMD with unused bits");
     check_register(REG_CMD, 0, OKAY, "CMD");
+    check_counters("CMD");
 
     note("AW and W in every order, with slow and fast response handshakes");
     for (int lead = -4; lead <= 4; lead++) begin
@@ -1670,6 +1775,7 @@ module mle_tb;
     axil_wait(8);
     check_register(REG_STATUS, 0, OKAY, "after core reset");
     write_register(REG_CMD, 32'h1, 4'hF, OKAY, "CMD after core reset");
+    write_register(REG_CMD, 32'h2, 4'hF, OKAY, "CLEAR_BATCHES after core reset");
 
     note("test mode bypasses the reset synchronizers");
     begin
@@ -2091,6 +2197,9 @@ module mle_tb;
     check_idle("result cut off");
     queue_batch(4, 1);
     wait_results(batch_cycles(1), "batch after core resets");
+    check_counters("batch after core resets");
+    clear_batches("first CMD after a core reset");
+    check_counters("first CMD after a core reset");
     clear_errors();
     check_idle("reset_core");
   endtask
@@ -2280,6 +2389,203 @@ module mle_tb;
     check_idle("reset_both");
   endtask
 
+  // CLEAR_BATCHES against batches in flight
+  // The sequencer runs in rounds of 304 clk cycles counted from the core reset, and a batch started from idle
+  // gives its first result beat at a round boundary, so a batch queued at the same round phase as one seen before
+  // takes exactly as long. In this design a clear whose write's last handshake is 25 or more cycles ahead of the
+  // first beat acts no later than the count, and one 24 or fewer cycles ahead acts after it. Write handshakes fall
+  // on every second clk cycle, so one race is run under a core reset released in each half of axil_clk, 25 and 24
+  // cycles ahead, and one of the two clears acts in the cycle of the count.
+  localparam int ROUND_CYCLES = 304;
+  localparam int RACE_LEAD = 25;
+
+  longint command_latency;
+  longint idle_latency;
+  longint queue_phase;
+  longint reset_phase;
+
+  // a write offered at an axil_clk drive point, with no lead or delay, has its last handshake this many cycles later
+  task automatic measure_command_latency();
+    access_t access;
+    longint issued;
+    axil_align();
+    issued = cycle;
+    axil_write(REG_CMD, 32'h0, 4'hF, 0, 0, access);
+    command_latency = (access.aw_taken > access.w_taken ? access.aw_taken : access.w_taken) - issued;
+    if (!access.ok || access.response !== OKAY)
+      fail("CMD without a command: no response or an error response");
+    axil_wait(2);
+  endtask
+
+  // a CMD write with its last handshake on the cycle given or the one before
+  task automatic command_at(input longint target, input logic [31:0] data, input string what, output longint taken);
+    access_t access;
+    axil_align();
+    if (cycle + command_latency > target)
+      fail($sformatf("bench: %s is due at cycle %0d, too soon after cycle %0d", what, target, cycle));
+    while (cycle + 2 + command_latency <= target)
+      axil_drive_point();
+    axil_write(REG_CMD, data, 4'hF, 0, 0, access);
+    taken = access.aw_taken > access.w_taken ? access.aw_taken : access.w_taken;
+    carried_out(access, data, 4'hF, what, taken);
+    axil_wait(2);
+  endtask
+
+  function automatic longint round_offset(input longint value);
+    longint offset;
+    offset = value % ROUND_CYCLES;
+    return offset < 0 ? offset + ROUND_CYCLES : offset;
+  endfunction
+
+  // a batch from idle, queued at the reference's round phase, and a rejected one-beat packet behind it
+  task automatic queue_timed_batch(input int batch, input longint round_start);
+    @(posedge clk);
+    while (round_offset(cycle - round_start - queue_phase) != 0)
+      @(posedge clk);
+    queue_batch(batch, 1);
+    one_beat_packets(0, 1);
+  endtask
+
+  // the first result beat of a batch from idle, on the round boundary nearest the reference's latency
+  function automatic longint first_beat_after(input longint points, input longint round_start);
+    longint guess;
+    longint shift;
+    guess = points + idle_latency;
+    shift = round_offset(round_start - guess);
+    if (shift >= ROUND_CYCLES / 2)
+      shift -= ROUND_CYCLES;
+    return guess + shift;
+  endfunction
+
+  task automatic wait_first_beat(input int job, input string what);
+    while (job >= jobs || job_first_cycle[job] < 0)
+      @(negedge clk);
+    clk_align();
+  endtask
+
+  // a CMD write raced against the count of a timed batch
+  task automatic race_batch_count(input int job, input longint round_start, input int lead, input logic [31:0] data,
+                                  input string what, output logic [31:0] value);
+    longint predicted;
+    longint taken;
+    while (job >= jobs)
+      @(negedge clk);
+    predicted = first_beat_after(job_points_cycle[job], round_start);
+    command_at(predicted - lead, data, what, taken);
+    wait_first_beat(job, what);
+    if (job_first_cycle[job] != predicted)
+      fail($sformatf("bench: %s: first result beat at cycle %0d, the race assumed %0d", what, job_first_cycle[job],
+                     predicted));
+    else if (taken != predicted - lead)
+      fail($sformatf("bench: %s: last handshake %0d cycles ahead of the first beat, not %0d", what,
+                     predicted - taken, lead));
+    clk_wait(8);
+    check_batches(what, value);
+    $display("%s: write %0d cycles ahead of the first result beat, BATCHES_DONE %0d", what, predicted - taken,
+             value);
+  endtask
+
+  task automatic run_clear_batches();
+    int first;
+    longint queued;
+    longint taken;
+    logic [31:0] status;
+    logic [31:0] counted;
+    logic [31:0] cleared;
+
+    power_on();
+    arm_watchdog(3 * batch_cycles(1) + 8 * COEF_BEATS);
+    set_control(1, 1);
+    measure_command_latency();
+
+    note("clears refused during a core reset released in the first half of axil_clk");
+    fork
+      pulse_resets(1, 0, 0, 128, 0);
+      begin
+        clk_wait(16);
+        check_register(REG_STATUS, 32'h1, OKAY, "core reset");
+        write_register(REG_CMD, 32'h2, 4'hF, SLVERR, "CLEAR_BATCHES during core reset");
+        write_register(REG_CMD, 32'h3, 4'hF, SLVERR, "both clears during core reset");
+        check_register(REG_BATCHES_DONE, 0, OKAY, "core reset");
+      end
+    join
+    axil_wait(8);
+    check_idle("after the core reset");
+    load_coefficients(1);
+
+    // the first batch is the timing reference for the others
+    first = jobs;
+    @(posedge clk);
+    queued = cycle;
+    queue_batch(0, 1);
+    wait_first_beat(first, "reference batch");
+    idle_latency = job_first_cycle[first] - job_points_cycle[first];
+    queue_phase = round_offset(queued - job_first_cycle[first]);
+    reset_phase = round_offset(job_first_cycle[first] - core_rise_cycle);
+    clk_wait(8);
+    check_batches("refused clears, then a batch", counted);
+    clear_batches("first CMD after the core reset");
+    check_batches("first CMD after the core reset", cleared);
+
+    // a slow output keeps the results streaming until the next batch has surely started, two rounds after its points
+    note("CLEAR_BATCHES while results stream and the next batch runs");
+    sink_ready_pct = 20;
+    queue_timed_batch(1, job_first_cycle[first]);
+    wait_source_beats(POINTS_BEATS + 1, 1000, "points behind the reference batch");
+    clk_wait(2 * ROUND_CYCLES);
+    command(32'h2, 4'hF, some_lead(), "CLEAR_BATCHES while results stream", taken);
+    check_batches("CLEAR_BATCHES while results stream", cleared);
+    read_register(REG_STATUS, status);
+    if ((status & ~(32'h1 << OUTPUT_BUSY_BIT)) !== status_model(1, 0))
+      fail($sformatf("CLEAR_BATCHES while results stream: STATUS %h, expected %h apart from OUTPUT_BUSY", status,
+                     status_model(1, 0)));
+    check_register(REG_CTRL, ctrl_model, OKAY, "CLEAR_BATCHES while results stream");
+    check_counters("CLEAR_BATCHES while results stream");
+    while (job_last_cycle[first] < 0)
+      @(negedge clk);
+    sink_ready_pct = 100;
+    if (job_last_cycle[first] <= taken)
+      fail($sformatf("bench: the reference batch's results ended at cycle %0d, before the clear at %0d",
+                     job_last_cycle[first], taken));
+
+    note("both clears in the cycle of a batch count, first half of axil_clk");
+    race_batch_count(first + 1, job_first_cycle[first], RACE_LEAD, 32'h3, "both clears raced against a batch count",
+                     counted);
+    wait_results(4000, "batch raced by both clears");
+    batches_done_model = counted;
+    check_idle("batch raced by both clears");
+
+    // three clears have flipped the command state, which a register reset alone must keep
+    note("register reset alone after an odd number of clears");
+    pulse_resets(0, 1, 1, 0, AXIL_RESET_CYCLES);
+    first_axil_read("register reset after three clears");
+    check_idle("register reset after three clears");
+    set_control(1, 1);
+
+    note("CLEAR_BATCHES just after a batch count, second half of axil_clk");
+    fork
+      pulse_resets(1, 0, 2, 64, 0);
+      begin
+        clk_wait(16);
+        write_register(REG_CMD, 32'h2, 4'hF, SLVERR, "CLEAR_BATCHES during core reset");
+      end
+    join
+    axil_wait(8);
+    check_idle("after the second core reset");
+    load_coefficients(1);
+    first = jobs;
+    queue_timed_batch(2, core_rise_cycle + reset_phase);
+    race_batch_count(first, core_rise_cycle + reset_phase, RACE_LEAD - 1, 32'h2,
+                     "CLEAR_BATCHES raced against a batch count", cleared);
+    wait_results(4000, "batch raced by CLEAR_BATCHES");
+    batches_done_model = cleared;
+    check_idle("batch raced by CLEAR_BATCHES");
+
+    if (counted != 1 || cleared != 0)
+      fail($sformatf("bench: the races gave %0d and %0d, so they did not fall on either side of the count", counted,
+                     cleared));
+  endtask
+
   initial begin : main
     int seed;
     errors = 0;
@@ -2315,6 +2621,11 @@ module mle_tb;
     jobs = 0;
     core_fall_cycle = 0;
     core_rise_cycle = 0;
+    batches_cleared = -16;
+    command_latency = 3;
+    idle_latency = 0;
+    queue_phase = 0;
+    reset_phase = 0;
     lanes = 6;
     config_value = 0;
     ctrl_model = CTRL_RESET;
@@ -2339,6 +2650,7 @@ module mle_tb;
       "reset_core": run_reset_core();
       "reset_axil": run_reset_axil();
       "reset_both": run_reset_both();
+      "clear_batches": run_clear_batches();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     finish_run();
diff --git a/tests/unit/host/tb_csr.sv b/tests/unit/host/tb_csr.sv
index 6832440..8f9af1a 100644
--- a/tests/unit/host/tb_csr.sv
+++ b/tests/unit/host/tb_csr.sv
@@ -88,6 +88,7 @@ module tb_csr;
   reg         output_busy;
 
   wire        clear_toggle;
+  wire        batches_toggle;
   wire        core_reset;
   wire        status_coef_valid;
   wire        status_busy;
@@ -107,6 +108,7 @@ module tb_csr;
     .coef_rejected         (coef_rejected),
     .batch_done            (batch_done),
     .clear_toggle          (clear_toggle),
+    .batches_toggle        (batches_toggle),
     .coef_valid            (coef_valid),
     .engine_idle           (engine_idle),
     .token_valid           (token_valid),
@@ -154,7 +156,8 @@ module tb_csr;
     .batches_done_count    (batches_done_count),
     .enable                (enable),
     .loop_len              (loop_len),
-    .clear_toggle          (clear_toggle)
+    .clear_toggle          (clear_toggle),
+    .batches_toggle        (batches_toggle)
   );
 
   int passed = 0;
@@ -177,7 +180,7 @@ module tb_csr;
       monitor_errors <= monitor_errors + 1;
       $display("FAIL at %0t: AXI4-Lite ready or valid while the port is disabled", $time);
     end
-    if (axil_dist_n && $isunknown({awready, wready, arready, bvalid, bresp, rvalid, rresp, enable, loop_len, clear_toggle})) begin
+    if (axil_dist_n && $isunknown({awready, wready, arready, bvalid, bresp, rvalid, rresp, enable, loop_len, clear_toggle, batches_toggle})) begin
       monitor_errors <= monitor_errors + 1;
       $display("FAIL at %0t: unknown control output after axil reset", $time);
     end
@@ -308,11 +311,12 @@ module tb_csr;
     axil_rst_n = 1'b1;
     rst_n = 1'b1;
     check(clear_toggle == 1'b0, "toggle after power-up reset");
+    check(batches_toggle == 1'b0, "batch toggle after power-up reset");
     repeat (4) @(posedge axil_clk);
 
     // identification and reset values
     axil_read(ADDR_ID, 32'h4D4C4531, OKAY, "ID");
-    axil_read(ADDR_CONFIG, 32'h00000043, OKAY, "CONFIG");
+    axil_read(ADDR_CONFIG, 32'h00000143, OKAY, "CONFIG");
     axil_read(ADDR_CTRL, 32'h00003F00, OKAY, "CTRL after reset");
     axil_read(ADDR_CMD, 32'd0, OKAY, "CMD");
     axil_read(ADDR_STATUS, 32'd0, OKAY, "STATUS after reset");
@@ -401,6 +405,46 @@ module tb_csr;
     read_counts(1, 0, 5, "event with clear");
     axil_read(ADDR_STATUS, 32'h00000100, OKAY, "STATUS event with clear");
 
+    // batch counter clear
+    axil_write(ADDR_CMD, 32'h00000002, 4'b1110, OKAY, "CLEAR_BATCHES with byte 0 masked");
+    read_counts(1, 0, 5, "no batch clear with byte 0 masked");
+    axil_write(ADDR_CMD, 32'h00000002, 4'b0001, OKAY, "CMD CLEAR_BATCHES");
+    read_counts(1, 0, 0, "after batch clear");
+    axil_read(ADDR_STATUS, 32'h00000100, OKAY, "STATUS kept by batch clear");
+    pulse_events(0, 0, 2);
+    read_counts(1, 0, 2, "batches after batch clear");
+    axil_write(ADDR_CMD, 32'h00000001, 4'b0001, OKAY, "CLEAR_ERRORS alone");
+    read_counts(0, 0, 2, "batches kept by CLEAR_ERRORS");
+    pulse_events(3, 1, 0);
+
+    // both bits clear in the same clk cycle
+    fork
+      axil_write(ADDR_CMD, 32'h00000003, 4'b0001, OKAY, "CMD both clears");
+      begin
+        @(negedge clk);
+        while (!u_status.clear_q && !u_status.clear_batches_q) @(negedge clk);
+        check(u_status.clear_q && u_status.clear_batches_q, "both clears in one clk cycle");
+      end
+    join
+    read_counts(0, 0, 0, "after both clears");
+    axil_read(ADDR_STATUS, 32'h00000000, OKAY, "STATUS after both clears");
+
+    // a batch in the clear cycle counts after the clear
+    pulse_events(0, 0, 3);
+    fork
+      axil_write(ADDR_CMD, 32'h00000002, 4'b0001, OKAY, "CMD CLEAR_BATCHES with batch");
+      begin
+        @(negedge clk);
+        while (!u_status.clear_batches_q) @(negedge clk);
+        batch_done = 1'b1;
+        @(negedge clk);
+        batch_done = 1'b0;
+      end
+    join
+    read_counts(0, 0, 1, "batch with clear");
+    pulse_events(1, 0, 4);
+    read_counts(1, 0, 5, "events after the batch clear");
+
     // a read in the cycle of a write returns the old value
     axil_step();
     awaddr = ADDR_CTRL;
@@ -434,6 +478,7 @@ module tb_csr;
     clk_cycles(6);
     axil_read(ADDR_STATUS, 32'h00000001, OKAY, "STATUS in core reset");
     axil_write(ADDR_CMD, 32'h00000001, 4'b0001, SLVERR, "CMD in core reset");
+    axil_write(ADDR_CMD, 32'h00000002, 4'b0001, SLVERR, "CLEAR_BATCHES in core reset");
     read_counts(0, 0, 0, "in core reset");
     axil_read(ADDR_CTRL, old_ctrl, OKAY, "CTRL in core reset");
     clk_cycles(2);
@@ -443,11 +488,15 @@ module tb_csr;
     pulse_events(4, 1, 2);
     clk_cycles(10);
     read_counts(4, 1, 2, "after core reset");
+    axil_write(ADDR_CMD, 32'h00000002, 4'b0001, OKAY, "first CLEAR_BATCHES after core reset");
+    read_counts(4, 1, 0, "first CLEAR_BATCHES after core reset");
+    pulse_events(0, 0, 2);
 
     // axil reset alone keeps the toggle and the counters
-    axil_write(ADDR_CMD, 32'h00000001, 4'b0001, OKAY, "CMD before axil reset");
-    pulse_events(4, 0, 0);
+    axil_write(ADDR_CMD, 32'h00000003, 4'b0001, OKAY, "CMD before axil reset");
+    pulse_events(4, 0, 2);
     check(clear_toggle == 1'b1, "toggle set before axil reset");
+    check(batches_toggle == 1'b1, "batch toggle set before axil reset");
     axil_step();
     awaddr = ADDR_CTRL;
     awvalid = 1'b1;
@@ -460,6 +509,7 @@ module tb_csr;
     axil_rst_n = 1'b1;
     repeat (3) axil_step();
     check(clear_toggle == 1'b1, "toggle cleared by axil reset alone");
+    check(batches_toggle == 1'b1, "batch toggle cleared by axil reset alone");
     check(!enable && loop_len == 6'd63, "control outputs after axil reset");
     axil_read(ADDR_CTRL, 32'h00003F00, OKAY, "CTRL after axil reset");
     read_counts(4, 0, 2, "after axil reset");
@@ -496,6 +546,7 @@ module tb_csr;
     axil_rst_n = 1'b0;
     repeat (8) axil_step();
     check(clear_toggle == 1'b0, "toggle kept through both resets");
+    check(batches_toggle == 1'b0, "batch toggle kept through both resets");
     rst_n = 1'b1;
     axil_rst_n = 1'b1;
     repeat (3) axil_step();
