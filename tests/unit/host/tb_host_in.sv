`timescale 1ns/1ps

module tb_host_in;

  localparam [383:0] PRIME = 384'h1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab;
  localparam int BATCH_CYCLES = 60;

  reg clk;
  reg tb_ready;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // reset as the top distributes it
  reg  rst_sync_n;
  reg  rst_dist_n;
  wire port_enable = rst_sync_n & rst_dist_n;

  always @(posedge clk) begin
    rst_dist_n <= rst_sync_n;
  end

  reg  [127:0] s_tdata;
  reg          s_tvalid;
  wire         s_tready;
  reg          s_tlast;
  reg          s_tuser;

  wire         host_slot;
  wire         host_write;
  wire [7:0]   host_addr;
  wire [383:0] host_data;
  wire         coef_write;
  wire [1:0]   coef_bank;
  wire [7:0]   coef_addr;
  wire [383:0] coef_data;
  wire         token_valid;
  wire         token_reject;
  wire         token_ready;
  reg          points_release;
  wire         engine_idle;
  wire         coef_valid;
  wire         points_rejected;
  wire         coef_rejected;

  mle_host_in dut (
    .clk             (clk),
    .rst_n           (rst_dist_n),
    .port_enable     (port_enable),
    .s_axis_tdata    (s_tdata),
    .s_axis_tvalid   (s_tvalid),
    .s_axis_tready   (s_tready),
    .s_axis_tlast    (s_tlast),
    .s_axis_tuser    (s_tuser),
    .host_slot       (host_slot),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_data       (host_data),
    .coef_write      (coef_write),
    .coef_bank       (coef_bank),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .token_valid     (token_valid),
    .token_reject    (token_reject),
    .token_ready     (token_ready),
    .points_release  (points_release),
    .engine_idle     (engine_idle),
    .coef_valid      (coef_valid),
    .points_rejected (points_rejected),
    .coef_rejected   (coef_rejected)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // stream source
  logic [129:0] beats[$];
  int gap;
  int beats_taken;
  bit flush;
  bit source_in_packet;

  always @(posedge clk) begin
    if (!tb_ready || flush) begin
      s_tvalid <= 1'b0;
      s_tdata <= 128'd0;
      s_tlast <= 1'b0;
      s_tuser <= 1'b0;
      beats.delete();
    end else if (!s_tvalid || s_tready) begin
      if (beats.size() != 0 && $urandom_range(0, 99) >= gap) begin
        {s_tuser, s_tlast, s_tdata} <= beats.pop_front();
        s_tvalid <= 1'b1;
      end else begin
        s_tvalid <= 1'b0;
      end
    end
  end

  // host cycles and banks
  reg [3:0] phase;
  reg [383:0] scratch [0:255];
  reg [383:0] coef_store [0:3][0:255];

  always @(posedge clk) begin
    if (!tb_ready) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign host_slot = phase == 4'd14;

  always @(posedge clk) begin
    if (host_slot && host_write) begin
      scratch[host_addr] <= host_data;
    end
    if (coef_write) begin
      coef_store[coef_bank][coef_addr] <= coef_data;
    end
  end

  // sequencer model
  bit pop_enable;
  int busy_count;
  int release_count;
  bit area_full;
  int pops;

  bit expected_reject[$];
  logic [383:0] expected_points[$];

  assign engine_idle = busy_count == 0;
  assign token_ready = pop_enable && token_valid && engine_idle;

  always @(posedge clk) begin
    points_release <= 1'b0;
    if (!tb_ready) begin
      pops <= 0;
    end
    if (!rst_dist_n) begin
      busy_count <= 0;
      release_count <= 0;
      area_full <= 1'b0;
    end else begin
      if (busy_count != 0) begin
        busy_count <= busy_count - 1;
      end
      if (release_count != 0) begin
        release_count <= release_count - 1;
        if (release_count == 1) begin
          points_release <= 1'b1;
          area_full <= 1'b0;
        end
      end
      if (token_ready && token_valid) begin
        pops <= pops + 1;
        busy_count <= BATCH_CYCLES;
        if (expected_reject.size() == 0) begin
          check(0, "token without a packet");
        end else begin
          check(token_reject == expected_reject[0], $sformatf("token %0d reject %0b", pops, token_reject));
          if (!expected_reject[0]) begin
            for (int i = 0; i < 16; i++) begin
              check(scratch[{i[3:2], 4'b1110, i[1:0]}] == expected_points[i], $sformatf("point element %0d of token %0d", i, pops));
            end
            for (int i = 0; i < 16; i++) begin
              void'(expected_points.pop_front());
            end
          end
          if (!token_reject) begin
            area_full <= 1'b1;
            release_count <= 20;
          end
          void'(expected_reject.pop_front());
        end
      end
    end
  end

  // protocol monitors
  int monitor_errors;
  int points_rejected_seen;
  int coef_rejected_seen;
  int coef_writes;
  reg         last_host_write;
  reg [7:0]   last_host_addr;
  reg [383:0] last_host_data;
  reg         last_slot;

  always @(posedge clk) begin
    if (!tb_ready) begin
      beats_taken <= 0;
      source_in_packet <= 1'b0;
      monitor_errors <= 0;
      points_rejected_seen <= 0;
      coef_rejected_seen <= 0;
      coef_writes <= 0;
    end else begin
      if (s_tvalid && s_tready) begin
        beats_taken <= beats_taken + 1;
        source_in_packet <= !s_tlast;
        if (!source_in_packet && s_tuser && (!engine_idle || token_valid)) begin
          monitor_errors <= monitor_errors + 1;
          $display("FAIL at %0t: coefficient packet taken while a batch is running or queued", $time);
        end
      end
      if (!rst_dist_n) begin
        source_in_packet <= 1'b0;
      end
      if (points_rejected) begin
        points_rejected_seen <= points_rejected_seen + 1;
      end
      if (coef_rejected) begin
        coef_rejected_seen <= coef_rejected_seen + 1;
      end
      if (coef_write) begin
        coef_writes <= coef_writes + 1;
      end
      if (!port_enable && s_tready) begin
        monitor_errors <= monitor_errors + 1;
        $display("FAIL at %0t: tready while the port is disabled", $time);
      end
      if (coef_write && (!engine_idle || token_valid)) begin
        monitor_errors <= monitor_errors + 1;
        $display("FAIL at %0t: coefficient write while a batch is running or queued", $time);
      end
      if (host_slot && host_write && area_full) begin
        monitor_errors <= monitor_errors + 1;
        $display("FAIL at %0t: next-batch area written while full", $time);
      end
      if (rst_dist_n && $isunknown({s_tready, host_write, coef_write, token_valid, token_reject, coef_valid, points_rejected, coef_rejected})) begin
        monitor_errors <= monitor_errors + 1;
        $display("FAIL at %0t: unknown control output after reset", $time);
      end
      if (rst_dist_n && last_host_write && !last_slot && (!host_write || host_addr != last_host_addr || host_data != last_host_data)) begin
        monitor_errors <= monitor_errors + 1;
        $display("FAIL at %0t: host write request changed before its host cycle", $time);
      end
    end
    last_host_write <= host_write;
    last_host_addr <= host_addr;
    last_host_data <= host_data;
    last_slot <= host_slot;
  end

  // packets
  bit model_coef_valid;
  int expected_points_rejected;
  int expected_coef_rejected;
  logic [383:0] coef_values [0:815];

  function automatic logic [383:0] random_element();
    logic [383:0] value;
    for (int i = 0; i < 12; i++) begin
      value[32*i +: 32] = $urandom();
    end
    value[383:380] = 4'd0;
    return value;
  endfunction

  function automatic logic [383:0] special_element(input int which);
    case (which % 8)
      0: return PRIME - 384'd1;
      1: return PRIME;
      2: return PRIME + 384'd1;
      3: return PRIME - (384'd1 << (32 * ((which / 8) % 12)));
      4: return PRIME + (384'd1 << (32 * ((which / 8) % 12)));
      5: return {384{1'b1}};
      6: return 384'd0;
      default: return {PRIME[383:128], 128'd0} - 384'd1;
    endcase
  endfunction

  task automatic push_element(input logic [383:0] value, input bit coef, inout int beat, input int length);
    for (int b = 0; b < 3; b++) begin
      if (beat < length) begin
        beats.push_back({(beat == 0) ? coef : ($urandom_range(0, 3) == 0), beat == length - 1, value[128*b +: 128]});
      end
      beat++;
    end
  endtask

  task automatic send_points(input int length, input int special_at, input int special_kind);
    logic [383:0] values [0:15];
    bit any_bad = 1'b0;
    bit reject;
    int beat = 0;
    for (int i = 0; i < 16; i++) begin
      values[i] = random_element();
      if (i == special_at) begin
        values[i] = special_element(special_kind);
      end
      if (values[i] >= PRIME) begin
        any_bad = 1'b1;
      end
      push_element(values[i], 1'b0, beat, length);
    end
    while (beat < length) begin
      push_element(random_element(), 1'b0, beat, length);
    end
    reject = any_bad || length != 48 || !model_coef_valid;
    expected_reject.push_back(reject);
    if (reject) begin
      expected_points_rejected++;
    end else begin
      for (int i = 0; i < 16; i++) begin
        expected_points.push_back(values[i]);
      end
    end
  endtask

  task automatic send_coef(input int length, input int special_at, input int special_kind);
    bit any_bad = 1'b0;
    int beat = 0;
    for (int g = 0; g < 816; g++) begin
      coef_values[g] = random_element();
      if (g == special_at) begin
        coef_values[g] = special_element(special_kind);
      end
      if (coef_values[g] >= PRIME && beat < length) begin
        any_bad = 1'b1;
      end
      push_element(coef_values[g], 1'b1, beat, length);
    end
    while (beat < length) begin
      push_element(random_element(), 1'b1, beat, length);
    end
    model_coef_valid = !any_bad && length == 2448;
    if (!model_coef_valid) begin
      expected_coef_rejected++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int quiet = 0;
    int cycles = 0;
    while (quiet < 200 && cycles < 400000) begin
      @(posedge clk);
      cycles++;
      if (beats.size() == 0 && !s_tvalid && expected_reject.size() == 0 && release_count == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    check(quiet == 200, "stream stalled");
    if (quiet != 200) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  endtask

  task automatic check_coef_store();
    int wrong = 0;
    for (int g = 0; g < 816; g++) begin
      if (coef_store[g % 4][g / 4] != coef_values[g]) begin
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%0d coefficient elements wrong", wrong));
  endtask

  task automatic check_counts(input string where);
    check(points_rejected_seen == expected_points_rejected, $sformatf("%s: %0d points rejections, expected %0d", where, points_rejected_seen, expected_points_rejected));
    check(coef_rejected_seen == expected_coef_rejected, $sformatf("%s: %0d coefficient rejections, expected %0d", where, coef_rejected_seen, expected_coef_rejected));
    check(coef_valid == model_coef_valid, $sformatf("%s: coef_valid %0b", where, coef_valid));
    check(expected_reject.size() == 0, $sformatf("%s: %0d tokens missing", where, expected_reject.size()));
  endtask

  task automatic core_reset(input int length);
    int taken;
    taken = beats_taken;
    rst_sync_n = 1'b0;
    wait_cycles(length);
    check(beats_taken == taken, "beat taken during core reset");
    flush = 1'b1;
    wait_cycles(1);
    flush = 1'b0;
    expected_reject.delete();
    expected_points.delete();
    model_coef_valid = 1'b0;
    rst_sync_n = 1'b1;
    wait_cycles(2);
  endtask

  initial begin
    int pops_before;
    int writes_before;
    int pick;

    tb_ready = 1'b0;
    rst_sync_n = 1'b0;
    flush = 1'b0;
    gap = 20;
    pop_enable = 1'b1;
    model_coef_valid = 1'b0;
    expected_points_rejected = 0;
    expected_coef_rejected = 0;
    wait_cycles(2);
    tb_ready = 1'b1;

    // reset with a beat already offered
    beats.push_back({1'b0, 1'b0, 128'd5});
    wait_cycles(16);
    check(beats_taken == 0, "beat taken in reset");
    flush = 1'b1;
    wait_cycles(1);
    flush = 1'b0;
    rst_sync_n = 1'b1;
    wait_cycles(4);

    // points before any coefficients are drained
    send_points(48, -1, 0);
    send_points(48, -1, 0);
    wait_quiet();
    check_counts("points without coefficients");
    check(!host_write, "drained packet requested a write");

    // coefficient load
    send_coef(2448, 3, 0);
    wait_quiet();
    check_counts("first coefficient packet");
    check_coef_store();
    check(coef_writes == 816, $sformatf("%0d coefficient writes", coef_writes));

    // good and bad points
    send_points(48, -1, 0);
    for (int kind = 0; kind < 96; kind++) begin
      send_points(48, kind % 16, kind);
    end
    wait_quiet();
    check_counts("element checks");

    // wrong lengths, each followed by a good packet
    send_points(1, -1, 0);
    send_points(48, -1, 0);
    send_points(2, -1, 0);
    send_points(30, -1, 0);
    send_points(47, -1, 0);
    send_points(48, -1, 0);
    send_points(49, -1, 0);
    send_points(48, -1, 0);
    send_points(51, -1, 0);
    send_points(100, 2, 1);
    send_points(48, -1, 0);
    wait_quiet();
    check_counts("lengths");

    // full token queue holds the next packet at its first beat
    pop_enable = 1'b0;
    gap = 0;
    for (int i = 0; i < 5; i++) begin
      send_points(5, -1, 0);
    end
    wait_cycles(400);
    check(beats.size() == 4, $sformatf("fifth packet: %0d beats left", beats.size()));
    check(token_valid, "queue empty");
    pop_enable = 1'b1;
    wait_quiet();
    check_counts("full queue");

    // a full area holds the next packet after its first element
    pop_enable = 1'b0;
    send_points(48, -1, 0);
    send_points(48, -1, 0);
    wait_cycles(2000);
    check(beats.size() == 42, $sformatf("second packet: %0d beats left", beats.size()));
    pop_enable = 1'b1;
    wait_quiet();
    check_counts("full area");

    // a coefficient packet waits for the queue and the engine
    pop_enable = 1'b0;
    gap = 20;
    send_points(48, -1, 0);
    send_coef(2448, -1, 0);
    wait_cycles(3000);
    check(beats.size() == 2447, $sformatf("coefficient packet started with a batch queued: %0d left", beats.size()));
    check(coef_valid, "coefficients cleared with a batch queued");
    writes_before = coef_writes;
    pop_enable = 1'b1;
    wait_quiet();
    check(coef_writes == writes_before + 816, "coefficient writes after the batch");
    check_counts("coefficients behind a batch");
    check_coef_store();

    // bad coefficient packets, then points are drained until a good load
    send_coef(2448, 500, 1);
    send_points(48, -1, 0);
    wait_quiet();
    check_counts("coefficient element equal to p");
    send_coef(1800, -1, 0);
    wait_quiet();
    check_counts("short coefficient packet");
    send_coef(2449, -1, 0);
    wait_quiet();
    check_counts("long coefficient packet");
    send_coef(2447, -1, 0);
    send_points(48, -1, 0);
    wait_quiet();
    check_counts("coefficient packet one beat short");
    send_coef(2448, 815, 0);
    send_points(48, -1, 0);
    wait_quiet();
    check_counts("coefficients reloaded");
    check_coef_store();

    // core reset in the middle of a packet
    send_points(48, -1, 0);
    wait_cycles(60);
    core_reset(16);
    check(!coef_valid, "coef_valid kept through reset");
    check(!token_valid, "token kept through reset");
    pops_before = pops;
    send_points(48, -1, 0);
    wait_quiet();
    check(pops == pops_before + 1, "points after reset");
    send_coef(2448, -1, 0);
    send_points(48, -1, 0);
    wait_quiet();
    check_counts("after core reset");

    // random traffic
    for (int n = 0; n < 150; n++) begin
      pick = $urandom_range(0, 99);
      gap = $urandom_range(0, 60);
      pop_enable = $urandom_range(0, 3) != 0;
      if (pick < 4) begin
        send_coef(($urandom_range(0, 3) == 0) ? $urandom_range(1, 2500) : 2448, $urandom_range(0, 3000), $urandom_range(0, 95));
      end else if (pick < 70) begin
        send_points(48, $urandom_range(0, 40), $urandom_range(0, 95));
      end else begin
        send_points($urandom_range(1, 70), $urandom_range(0, 40), $urandom_range(0, 95));
      end
      wait_cycles($urandom_range(0, 300));
    end
    pop_enable = 1'b1;
    wait_quiet();
    check_counts("random traffic");
    if (model_coef_valid) begin
      check_coef_store();
    end

    check(monitor_errors == 0, $sformatf("%0d monitor errors", monitor_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
