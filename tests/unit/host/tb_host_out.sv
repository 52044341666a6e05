`timescale 1ns/1ps

module tb_host_out;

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

  wire [127:0] m_tdata;
  wire         m_tvalid;
  reg          m_tready;
  wire         m_tlast;
  reg          job_valid;
  reg          job_zero;
  wire         job_ready;
  wire         host_slot;
  wire         host_read;
  wire [7:0]   host_addr;
  reg  [383:0] s1_rdata;
  wire         output_busy;

  mle_host_out dut (
    .clk           (clk),
    .rst_n         (rst_dist_n),
    .port_enable   (port_enable),
    .m_axis_tdata  (m_tdata),
    .m_axis_tvalid (m_tvalid),
    .m_axis_tready (m_tready),
    .m_axis_tlast  (m_tlast),
    .job_valid     (job_valid),
    .job_zero      (job_zero),
    .job_ready     (job_ready),
    .host_slot     (host_slot),
    .host_read     (host_read),
    .host_addr     (host_addr),
    .s1_rdata      (s1_rdata),
    .output_busy   (output_busy)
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

  function automatic logic [383:0] random_element();
    logic [383:0] value;
    for (int i = 0; i < 12; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  // host cycles and the S1 bank: the element is in the read register
  // three cycles after the host_slot cycle, junk at every other time
  reg [3:0]   phase;
  reg [383:0] scratch [0:255];
  reg         read_stage1;
  reg         read_stage2;
  reg [7:0]   addr_stage1;
  reg [7:0]   addr_stage2;

  assign host_slot = phase == 4'd14;

  always @(posedge clk) begin
    if (!tb_ready) begin
      phase <= 4'd0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      phase <= phase + 4'd1;
      read_stage1 <= host_slot && host_read;
      read_stage2 <= read_stage1;
    end
    addr_stage1 <= host_addr;
    addr_stage2 <= addr_stage1;
    s1_rdata <= read_stage2 ? scratch[addr_stage2] : random_element();
  end

  // jobs
  bit job_queue[$];
  logic [128:0] expected[$];
  int job_gap;
  int jobs_started;

  always @(posedge clk) begin
    if (!tb_ready || !rst_dist_n) begin
      job_valid <= 1'b0;
      job_zero <= 1'b0;
      jobs_started <= 0;
    end else if (job_valid) begin
      job_valid <= 1'b0;
      jobs_started <= jobs_started + 1;
      for (int slot = 0; slot < 4; slot++) begin
        for (int k = 0; k < 12; k++) begin
          logic [383:0] value;
          value = random_element();
          scratch[{slot[1:0], 6'd52 + k[5:0]}] <= value;
          for (int b = 0; b < 3; b++) begin
            expected.push_back({k == 11 && b == 2, job_zero ? 128'd0 : value[128*b +: 128]});
          end
        end
      end
    end else if (job_ready && job_queue.size() != 0 && $urandom_range(0, 99) >= job_gap) begin
      job_valid <= 1'b1;
      job_zero <= job_queue.pop_front();
    end
  end

  // sink and protocol monitors
  int ready_percent;
  int beats_seen;
  int monitor_errors;
  reg         held_valid;
  reg [128:0] held_beat;

  always @(posedge clk) begin
    if (!tb_ready) begin
      m_tready <= 1'b0;
      beats_seen <= 0;
      monitor_errors <= 0;
      held_valid <= 1'b0;
    end else begin
      m_tready <= $urandom_range(0, 99) < ready_percent;
      if (m_tvalid && m_tready) begin
        beats_seen <= beats_seen + 1;
        if (expected.size() == 0) begin
          check(0, "beat without a job");
        end else begin
          check({m_tlast, m_tdata} == expected[0], $sformatf("beat %0d", beats_seen));
          void'(expected.pop_front());
        end
      end
      if (held_valid && rst_sync_n && (!m_tvalid || {m_tlast, m_tdata} != held_beat)) begin
        monitor_errors <= monitor_errors + 1;
        $display("FAIL at %0t: beat withdrawn or changed before its transfer", $time);
      end
      if (!port_enable && m_tvalid) begin
        monitor_errors <= monitor_errors + 1;
        $display("FAIL at %0t: tvalid while the port is disabled", $time);
      end
      if (rst_dist_n && $isunknown({m_tvalid, m_tlast, job_ready, host_read, host_addr, output_busy})) begin
        monitor_errors <= monitor_errors + 1;
        $display("FAIL at %0t: unknown control output after reset", $time);
      end
      if (host_slot && host_read && (host_addr[5:0] < 6'd52)) begin
        monitor_errors <= monitor_errors + 1;
        $display("FAIL at %0t: read outside the result area", $time);
      end
      held_valid <= m_tvalid && !m_tready;
      held_beat <= {m_tlast, m_tdata};
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    int quiet = 0;
    int cycles = 0;
    while (quiet < 50 && cycles < 400000) begin
      @(posedge clk);
      cycles++;
      if (job_queue.size() == 0 && !job_valid && job_ready) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    check(quiet == 50, "output stalled");
    if (quiet != 50) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  endtask

  task automatic timed_job(input bit zero, input int limit);
    int cycles = 0;
    job_queue.push_back(zero);
    while (!output_busy) begin
      @(posedge clk);
    end
    while (output_busy && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles <= limit, $sformatf("job took %0d cycles", cycles));
    check(expected.size() == 0, $sformatf("%0d beats missing", expected.size()));
  endtask

  initial begin
    int beats_before;

    tb_ready = 1'b0;
    rst_sync_n = 1'b0;
    ready_percent = 100;
    job_gap = 0;
    wait_cycles(2);
    tb_ready = 1'b1;
    wait_cycles(16);
    check(job_ready && !m_tvalid, "idle after reset");
    rst_sync_n = 1'b1;
    wait_cycles(4);

    // one result element per host cycle, three beats every second cycle
    timed_job(1'b0, 48 * 16 + 16);
    timed_job(1'b1, 144 * 2 + 8);
    check(beats_seen == 288, $sformatf("%0d beats", beats_seen));

    // random traffic
    for (int n = 0; n < 60; n++) begin
      job_queue.push_back($urandom_range(0, 2) == 0);
    end
    for (int n = 0; n < 30; n++) begin
      ready_percent = $urandom_range(5, 100);
      job_gap = $urandom_range(0, 95);
      wait_cycles($urandom_range(100, 1500));
    end
    ready_percent = 60;
    wait_idle();
    check(expected.size() == 0, $sformatf("%0d beats missing", expected.size()));

    // core reset in the middle of a result
    job_queue.push_back(1'b0);
    wait_cycles(300);
    check(output_busy, "job running before reset");
    rst_sync_n = 1'b0;
    @(negedge clk);
    check(!m_tvalid, "tvalid kept in the reset cycle");
    wait_cycles(16);
    check(job_ready && !output_busy, "job kept through reset");
    expected.delete();
    rst_sync_n = 1'b1;
    wait_cycles(2);
    beats_before = beats_seen;
    job_queue.push_back(1'b0);
    job_queue.push_back(1'b1);
    wait_idle();
    check(beats_seen == beats_before + 288, "jobs after reset");
    check(expected.size() == 0, $sformatf("%0d beats missing after reset", expected.size()));

    check(monitor_errors == 0, $sformatf("%0d monitor errors", monitor_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
