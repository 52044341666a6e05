module mle_tb;

  localparam int COEF_BEATS = 2448;
  localparam int POINTS_BEATS = 48;
  localparam int RESULT_BEATS = 144;
  localparam int BATCHES = 8;
  localparam int EDGE_BATCH = BATCHES;
  localparam int BAD_PACKETS = 3;
  localparam int MAX_JOBS = 4096;

  localparam int WORKLOAD_LOOP = 2;
  localparam int WORKLOAD_BATCHES = 3;
  localparam int FULL_LOOP = 63;
  localparam int FULL_LOOP_BATCHES = 3;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;

  localparam logic [383:0] MODULUS =
    384'h1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_CMD = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_POINTS_REJECTED = 12'h014;
  localparam logic [11:0] REG_COEF_REJECTED = 12'h018;
  localparam logic [11:0] REG_BATCHES_DONE = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h4D4C4531;
  localparam logic [31:0] CTRL_RESET = 32'h0000_3F00;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CORE_RESET_BIT = 0;
  localparam int COEF_VALID_BIT = 1;
  localparam int BUSY_BIT = 2;
  localparam int OUTPUT_BUSY_BIT = 3;
  localparam int POINTS_ERROR_BIT = 8;
  localparam int COEF_ERROR_BIT = 9;

  // ports
  logic clk;
  logic rst_n;
  logic axil_clk;
  logic axil_rst_n;

  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic s_axis_tuser;

  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;

  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  // scan_en and scan_in stay constant, so that the simulator can leave the clock gates out of the logic it
  // reevaluates whenever a bench process runs
  logic test_mode;
  wire scan_en = 1'b0;
  wire [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  mle dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // Every bench process drives on a falling edge of clk and samples on the next rising edge, before the
  // design's registers update there, so a sample belongs to cycle - 1. A separate strobe time step before the
  // edge would cost the simulator another pass over all of the design's clock triggers in every cycle.
  // axil_clk toggles with every rising edge of clk, in the same time step, so the two never drift.
  real period_ns;
  longint period_ps;
  longint high_ps;
  longint low_ps;
  longint cycle;
  realtime fall_time;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    clk = 0;
    axil_clk = 0;
    cycle = 0;
    fall_time = 0;
    #(low_ps / 1000.0);
    forever begin
      clk = 1;
      axil_clk = !axil_clk;
      cycle++;
      #(high_ps / 1000.0);
      fall_time = $realtime;
      clk = 0;
      #(low_ps / 1000.0);
    end
  end

  // falling edge of clk inside the first clk cycle of an axil_clk cycle
  task automatic axil_drive_point();
    do @(negedge clk); while (!axil_clk);
  endtask

  task automatic axil_align();
    if (!(clk == 0 && axil_clk == 1 && $realtime == fall_time))
      axil_drive_point();
  endtask

  task automatic clk_align();
    if (!(clk == 0 && $realtime == fall_time))
      @(negedge clk);
  endtask

  task automatic clk_wait(input longint cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic axil_wait(input int cycles);
    axil_align();
    repeat (cycles) axil_drive_point();
  endtask

  // errors and watchdog
  string test_name;
  int errors;
  int max_errors;
  longint watchdog_cycles;
  bit checks_on;

  // Processes woken in the time step of the last error still run before $finish takes effect, so later
  // errors are counted but not printed.
  function automatic void fail(input string message);
    errors++;
    if (errors > max_errors)
      return;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    wait (watchdog_cycles > 0);
    forever begin
      #(1000 * period_ps / 1000.0);
      if (cycle > watchdog_cycles) begin
        $display("ERROR watchdog: %s still running at cycle %0d (%0d beats queued for input, %0d output beats expected)",
                 test_name, cycle, source_queue.size(), expect_queue.size());
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    end
  end

  // vectors
  logic [127:0] coef_set1 [COEF_BEATS];
  logic [127:0] coef_set2 [COEF_BEATS];
  logic [127:0] points_good [BATCHES * POINTS_BEATS];
  logic [127:0] points_bad [BAD_PACKETS * POINTS_BEATS];
  logic [127:0] points_edge [POINTS_BEATS];
  logic [127:0] expected_l1 [BATCHES * RESULT_BEATS];
  logic [127:0] expected_l2 [BATCHES * RESULT_BEATS];
  logic [127:0] expected_l3 [BATCHES * RESULT_BEATS];
  logic [127:0] expected_l63 [BATCHES * RESULT_BEATS];
  logic [127:0] expected_coef2 [RESULT_BEATS];

  function automatic int beats_in(input string path);
    int fd;
    int count;
    string line;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while ($fgets(line, fd) != 0) begin
      int first;
      first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t"))
        first++;
      if (first < line.len() && line[first] != "/" && line[first] != "\n" && line[first] != "\r")
        count++;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_vectors();
    string names [10] = '{"coef.hex", "coef2.hex", "points.hex", "points_bad.hex", "points_edge.hex",
                          "expected_L1.hex", "expected_L2.hex", "expected_L3.hex", "expected_L63.hex",
                          "expected_L1_coef2.hex"};
    int sizes [10] = '{COEF_BEATS, COEF_BEATS, BATCHES * POINTS_BEATS, BAD_PACKETS * POINTS_BEATS, POINTS_BEATS,
                       BATCHES * RESULT_BEATS, BATCHES * RESULT_BEATS, BATCHES * RESULT_BEATS, BATCHES * RESULT_BEATS,
                       RESULT_BEATS};
    for (int i = 0; i < 10; i++) begin
      int found;
      found = beats_in({"tests/cases/", names[i]});
      if (found != sizes[i])
        fail($sformatf("tests/cases/%s holds %0d beats, not %0d", names[i], found, sizes[i]));
    end
    $readmemh("tests/cases/coef.hex", coef_set1);
    $readmemh("tests/cases/coef2.hex", coef_set2);
    $readmemh("tests/cases/points.hex", points_good);
    $readmemh("tests/cases/points_bad.hex", points_bad);
    $readmemh("tests/cases/points_edge.hex", points_edge);
    $readmemh("tests/cases/expected_L1.hex", expected_l1);
    $readmemh("tests/cases/expected_L2.hex", expected_l2);
    $readmemh("tests/cases/expected_L3.hex", expected_l3);
    $readmemh("tests/cases/expected_L63.hex", expected_l63);
    $readmemh("tests/cases/expected_L1_coef2.hex", expected_coef2);
  endtask

  // what the block holds, as the bench follows it
  int core_epoch;
  int axil_epoch;
  bit coef_valid_model;
  int coef_set_model;
  int unsigned points_rejected_model;
  int unsigned coef_rejected_model;
  int unsigned batches_done_model;
  bit points_error_model;
  bit coef_error_model;
  logic [31:0] ctrl_model;
  logic [31:0] config_value;
  int lanes;

  // the longest a batch may take: the throughput bound for its steps, plus its start and end
  function automatic longint batch_cycles(input int loop_len);
    return loop_len * 190_000 / lanes + 40_000;
  endfunction

  function automatic void arm_watchdog(input longint cycles);
    watchdog_cycles = cycle + cycles;
  endfunction

  longint core_fall_cycle;
  longint core_rise_cycle;

  function automatic void clear_core_model();
    coef_valid_model = 0;
    coef_set_model = 0;
    points_rejected_model = 0;
    coef_rejected_model = 0;
    batches_done_model = 0;
    points_error_model = 0;
    coef_error_model = 0;
  endfunction

  function automatic logic [31:0] status_model(input bit busy, input bit output_busy);
    logic [31:0] value;
    value = 0;
    value[COEF_VALID_BIT] = coef_valid_model;
    value[BUSY_BIT] = busy;
    value[OUTPUT_BUSY_BIT] = output_busy;
    value[POINTS_ERROR_BIT] = points_error_model;
    value[COEF_ERROR_BIT] = coef_error_model;
    return value;
  endfunction

  // packets and jobs
  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic user;
  } beat_t;

  typedef struct {
    bit coefficients;
    bit well_formed;
    int set;
    int batch;
    int loop_len;
    string label;
  } packet_t;

  typedef struct packed {
    logic [127:0] data;
    logic last;
    int job;
    int beat;
  } expect_t;

  beat_t source_queue[$];
  packet_t packet_queue[$];
  expect_t expect_queue[$];

  int jobs;
  string job_label [MAX_JOBS];
  longint job_points_cycle [MAX_JOBS];
  longint job_first_cycle [MAX_JOBS];
  longint job_last_cycle [MAX_JOBS];
  bit job_computed [MAX_JOBS];

  // elements are read in place, because a helper function would take a copy of the whole queue for each one
  function automatic bit all_below_p(input logic [127:0] beats[$]);
    for (int i = 0; i + 2 < beats.size(); i += 3)
      if ({beats[i + 2], beats[i + 1], beats[i]} >= MODULUS)
        return 0;
    return 1;
  endfunction

  function automatic void put_element(ref logic [127:0] beats[$], input int index, input logic [383:0] value);
    beats[3 * index] = value[127:0];
    beats[3 * index + 1] = value[255:128];
    beats[3 * index + 2] = value[383:256];
  endfunction

  // tuser counts on the first beat only; the rest may carry anything
  bit scramble_user;

  function automatic void queue_beats(input logic [127:0] beats[$], input bit user);
    foreach (beats[i]) begin
      beat_t beat;
      beat.data = beats[i];
      beat.last = (i == beats.size() - 1);
      beat.user = (i == 0 || !scramble_user) ? user : 1'($urandom);
      source_queue.push_back(beat);
    end
  endfunction

  // a points packet; batch names the row of points.hex whose results it should give, EDGE_BATCH, or -1
  function automatic void queue_points(input logic [127:0] beats[$], input int batch, input int loop_len,
                                       input string label);
    packet_t packet;
    packet.coefficients = 0;
    packet.well_formed = beats.size() == POINTS_BEATS && all_below_p(beats);
    packet.set = 0;
    packet.batch = batch;
    packet.loop_len = loop_len;
    packet.label = label;
    packet_queue.push_back(packet);
    queue_beats(beats, 0);
  endfunction

  function automatic void queue_coefficients(input logic [127:0] beats[$], input int set, input string label);
    packet_t packet;
    packet.coefficients = 1;
    packet.well_formed = beats.size() == COEF_BEATS && all_below_p(beats);
    packet.set = set;
    packet.batch = -1;
    packet.loop_len = 0;
    packet.label = label;
    packet_queue.push_back(packet);
    queue_beats(beats, 1);
  endfunction

  // a bound held in a variable keeps each copy of these loops rolled up
  int points_length;

  function automatic void points_of(input int batch, output logic [127:0] beats[$]);
    beats.delete();
    for (int i = 0; i < points_length; i++)
      if (batch == EDGE_BATCH)
        beats.push_back(points_edge[i]);
      else
        beats.push_back(points_good[batch * POINTS_BEATS + i]);
  endfunction

  function automatic void bad_points_of(input int packet, output logic [127:0] beats[$]);
    beats.delete();
    for (int i = 0; i < points_length; i++)
      beats.push_back(points_bad[packet * POINTS_BEATS + i]);
  endfunction

  function automatic void coefficients_of(input int set, output logic [127:0] beats[$]);
    beats.delete();
    for (int i = 0; i < COEF_BEATS; i++)
      beats.push_back(set == 2 ? coef_set2[i] : coef_set1[i]);
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void queue_batch(input int batch, input int loop_len);
    logic [127:0] beats[$];
    points_of(batch, beats);
    queue_points(beats, batch, loop_len, batch == EDGE_BATCH ? "edge points" : $sformatf("batch %0d", batch));
  endfunction

  function automatic void queue_short_points(input int length, input string label);
    logic [127:0] beats[$];
    for (int i = 0; i < length; i++)
      beats.push_back(random_beat());
    queue_points(beats, -1, 0, label);
  endfunction

  function automatic void queue_coefficient_set(input int set);
    logic [127:0] beats[$];
    coefficients_of(set, beats);
    queue_coefficients(beats, set, $sformatf("coefficient set %0d", set));
  endfunction

  // the outcome of a packet, once its last beat is taken
  function automatic void packet_done(input packet_t packet);
    if (packet.coefficients) begin
      if (packet.well_formed) begin
        coef_valid_model = 1;
        coef_set_model = packet.set;
      end else begin
        coef_valid_model = 0;
        coef_set_model = 0;
        coef_rejected_model++;
        coef_error_model = 1;
      end
      return;
    end

    if (jobs >= MAX_JOBS) begin
      fail("too many jobs for the bench's tables");
      return;
    end
    job_label[jobs] = packet.label;
    job_points_cycle[jobs] = cycle - 1;
    job_first_cycle[jobs] = -1;
    job_last_cycle[jobs] = -1;
    job_computed[jobs] = packet.well_formed && coef_valid_model;
    if (job_computed[jobs]) begin
      // the second set has results only for the edge points, and those only with the second set
      if (packet.batch < 0 || (coef_set_model == 2) != (packet.batch == EDGE_BATCH)
          || (coef_set_model == 2 && packet.loop_len != 1) || !(packet.loop_len inside {1, 2, 3, FULL_LOOP}))
        fail($sformatf("bench: no expected result for %s", packet.label));
      for (int i = 0; i < RESULT_BEATS; i++) begin
        expect_t entry;
        int index;
        index = packet.batch * RESULT_BEATS + i;
        if (coef_set_model == 2)
          entry.data = expected_coef2[i];
        else if (packet.loop_len == 1)
          entry.data = expected_l1[index];
        else if (packet.loop_len == 2)
          entry.data = expected_l2[index];
        else if (packet.loop_len == 3)
          entry.data = expected_l3[index];
        else
          entry.data = expected_l63[index];
        entry.last = (i % 36) == 35;
        entry.job = jobs;
        entry.beat = i;
        expect_queue.push_back(entry);
      end
    end else begin
      for (int i = 0; i < RESULT_BEATS; i++) begin
        expect_t entry;
        entry.data = 0;
        entry.last = (i % 36) == 35;
        entry.job = jobs;
        entry.beat = i;
        expect_queue.push_back(entry);
      end
      points_rejected_model++;
      points_error_model = 1;
    end
    jobs++;
  endfunction

  // stream source
  int source_gap_pct;
  bit source_holding;
  bit source_in_packet;
  int source_epoch;
  int source_hold_cycles;
  int source_reset_cycles;
  longint source_beats;
  longint source_first_cycle;
  bit source_first_user;

  initial begin : stream_source
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tlast = 0;
    s_axis_tuser = 0;
    forever begin
      @(negedge clk);

      // the peer is reset with the core, and may keep its beat for a few cycles before it drops the packet
      if (source_epoch != core_epoch) begin
        if (!source_holding || source_reset_cycles >= source_hold_cycles) begin
          source_queue.delete();
          packet_queue.delete();
          source_holding = 0;
          source_in_packet = 0;
          source_epoch = core_epoch;
          source_reset_cycles = 0;
        end else begin
          source_reset_cycles++;
        end
      end

      if (!source_holding) begin
        if (source_queue.size() != 0 && !(source_gap_pct > 0 && $urandom_range(99) < source_gap_pct)) begin
          s_axis_tdata = source_queue[0].data;
          s_axis_tlast = source_queue[0].last;
          s_axis_tuser = source_queue[0].user;
          s_axis_tvalid = 1;
          source_holding = 1;
        end else begin
          s_axis_tvalid = 0;
          s_axis_tdata = random_beat();
          s_axis_tlast = $urandom_range(1);
          s_axis_tuser = $urandom_range(1);
        end
      end

      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready) begin
        if (!source_in_packet) begin
          source_first_cycle = cycle - 1;
          source_first_user = s_axis_tuser;
        end
        source_in_packet = !s_axis_tlast;
        source_beats++;
        void'(source_queue.pop_front());
        source_holding = 0;
        if (s_axis_tlast) begin
          if (packet_queue.size() == 0)
            fail("bench: a packet ended with no description");
          else
            packet_done(packet_queue.pop_front());
        end
      end
    end
  end

  // stream sink
  int sink_ready_pct;
  bit sink_stall;
  longint sink_beats;

  initial begin : stream_sink
    m_axis_tready = 0;
    forever begin
      @(negedge clk);
      m_axis_tready = checks_on && !sink_stall && (sink_ready_pct >= 100 || $urandom_range(99) < sink_ready_pct);
      @(posedge clk);
      if (m_axis_tvalid && m_axis_tready && rst_n) begin
        sink_beats++;
        if (expect_queue.size() == 0) begin
          fail($sformatf("output beat %h (tlast %b) with no result expected", m_axis_tdata, m_axis_tlast));
        end else begin
          expect_t entry;
          entry = expect_queue.pop_front();
          if (m_axis_tdata !== entry.data || m_axis_tlast !== entry.last)
            fail($sformatf("%s, beat %0d: got %h tlast %b, expected %h tlast %b", job_label[entry.job], entry.beat,
                           m_axis_tdata, m_axis_tlast, entry.data, entry.last));
          // BATCHES_DONE counts a batch by the first beat of its results
          if (entry.beat == 0) begin
            job_first_cycle[entry.job] = cycle - 1;
            if (job_computed[entry.job])
              batches_done_model++;
          end
          if (entry.beat == RESULT_BEATS - 1)
            job_last_cycle[entry.job] = cycle - 1;
        end
      end
    end
  end

  // reset rules at the ports
  int core_quiet_edges;
  int axil_quiet_edges;
  logic rst_n_seen;
  logic axil_rst_n_seen;

  initial begin : port_rules
    rst_n_seen = 1;
    axil_rst_n_seen = 1;
    forever begin
      @(posedge clk);
      if (checks_on) begin
        if (rst_n && !rst_n_seen)
          core_quiet_edges = 2;
        if (axil_rst_n && !axil_rst_n_seen)
          axil_quiet_edges = 2;
        rst_n_seen = rst_n;
        if (axil_clk)
          axil_rst_n_seen = axil_rst_n;

        if (!rst_n && (s_axis_tready || m_axis_tvalid))
          fail($sformatf("rst_n is low but s_axis_tready = %b, m_axis_tvalid = %b", s_axis_tready, m_axis_tvalid));
        if (test_mode) begin
          core_quiet_edges = 0;
          axil_quiet_edges = 0;
        end
        if (core_quiet_edges > 0) begin
          if (s_axis_tready || m_axis_tvalid)
            fail($sformatf("%0d clk edges after rst_n rose, s_axis_tready = %b, m_axis_tvalid = %b",
                           3 - core_quiet_edges, s_axis_tready, m_axis_tvalid));
          core_quiet_edges--;
        end

        if (!axil_rst_n && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
          fail($sformatf("axil_rst_n is low but awready %b wready %b arready %b bvalid %b rvalid %b", s_axil_awready,
                         s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
        if (axil_clk && axil_quiet_edges > 0) begin
          if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
            fail($sformatf("%0d axil_clk edges after axil_rst_n rose, awready %b wready %b arready %b bvalid %b rvalid %b",
                           3 - axil_quiet_edges, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                           s_axil_rvalid));
          axil_quiet_edges--;
        end

        if (!test_mode && scan_out !== 16'h0)
          fail($sformatf("scan_out is %h in functional mode", scan_out));
      end
    end
  end

  // stream protocol
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast))
    else fail("m_axis_tvalid fell, or tdata or tlast changed, before the beat was taken");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   s_axis_tvalid && !s_axis_tready |=> s_axis_tvalid && $stable(s_axis_tdata) && $stable(s_axis_tlast)
                   && $stable(s_axis_tuser))
    else fail("bench: s_axis beat changed before it was taken");

  // register port protocol
  assert property (@(posedge axil_clk) disable iff (!axil_rst_n || !checks_on)
                   s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else fail("s_axil_bvalid fell, or bresp changed, before the response was taken");

  assert property (@(posedge axil_clk) disable iff (!axil_rst_n || !checks_on)
                   s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else fail("s_axil_rvalid fell, or rdata or rresp changed, before the response was taken");

  assert property (@(posedge axil_clk) disable iff (!axil_rst_n || !checks_on)
                   s_axil_awvalid && !s_axil_awready |=> s_axil_awvalid && $stable(s_axil_awaddr))
    else fail("bench: AW changed before it was taken");

  assert property (@(posedge axil_clk) disable iff (!axil_rst_n || !checks_on)
                   s_axil_wvalid && !s_axil_wready |=> s_axil_wvalid && $stable(s_axil_wdata) && $stable(s_axil_wstrb))
    else fail("bench: W changed before it was taken");

  assert property (@(posedge axil_clk) disable iff (!axil_rst_n || !checks_on)
                   s_axil_arvalid && !s_axil_arready |=> s_axil_arvalid && $stable(s_axil_araddr))
    else fail("bench: AR changed before it was taken");

  // register port master
  // Two processes serve the write and read channels from request queues. A request is offered in the
  // axil_clk cycle after the one in which it was queued. A response with nothing outstanding is an error.
  typedef struct {
    bit ok;
    logic [1:0] response;
    logic [31:0] data;
    longint aw_taken;
    longint w_taken;
    longint ar_taken;
    longint response_taken;
  } access_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    int lead;
    int response_delay;
    bit early;
    int id;
  } request_t;

  request_t write_requests[$];
  request_t read_requests[$];
  access_t results [int];
  int next_request;
  bit write_outstanding;
  bit read_outstanding;
  int axil_hold_cycles;
  int axil_timeout;

  function automatic access_t fresh_access(input logic [31:0] data);
    access_t access;
    access.ok = 0;
    access.response = 2'bxx;
    access.data = data;
    access.aw_taken = -1;
    access.w_taken = -1;
    access.ar_taken = -1;
    access.response_taken = -1;
    return access;
  endfunction

  // after a register reset the master keeps a valid for axil_hold_cycles, then drops the transfer
  initial begin : write_master
    request_t current;
    request_t waiting;
    access_t current_access;
    access_t waiting_access;
    bit current_busy;
    bit waiting_busy;
    bit aw_done;
    bit w_done;
    int aw_delay;
    int w_delay;
    int b_cycles;
    int address_cycles;
    int epoch;
    int held;
    current_busy = 0;
    waiting_busy = 0;
    epoch = 0;
    held = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_awaddr = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    forever begin
      axil_drive_point();
      write_outstanding = waiting_busy;

      if (epoch != axil_epoch) begin
        if (held >= axil_hold_cycles || !(s_axil_awvalid || s_axil_wvalid)) begin
          if (current_busy)
            results[current.id] = current_access;
          if (waiting_busy)
            results[waiting.id] = waiting_access;
          current_busy = 0;
          waiting_busy = 0;
          write_outstanding = 0;
          s_axil_awvalid = 0;
          s_axil_wvalid = 0;
          s_axil_bready = 0;
          epoch = axil_epoch;
          held = 0;
        end else begin
          held++;
        end
      end

      if (epoch == axil_epoch) begin
        if (!current_busy && write_requests.size() != 0 && (!waiting_busy || write_requests[0].early)) begin
          current = write_requests.pop_front();
          current_access = fresh_access(current.data);
          current_busy = 1;
          aw_done = 0;
          w_done = 0;
          aw_delay = current.lead < 0 ? -current.lead : 0;
          w_delay = current.lead > 0 ? current.lead : 0;
          address_cycles = 0;
        end
        s_axil_awvalid = current_busy && !aw_done && aw_delay == 0;
        s_axil_wvalid = current_busy && !w_done && w_delay == 0;
        s_axil_awaddr = s_axil_awvalid ? current.address : 12'($urandom);
        s_axil_wdata = s_axil_wvalid ? current.data : $urandom;
        s_axil_wstrb = s_axil_wvalid ? current.strobes : 4'($urandom);
        s_axil_bready = waiting_busy && b_cycles >= waiting.response_delay;
      end

      @(posedge axil_clk);
      if (epoch == axil_epoch) begin
        if (s_axil_awvalid && s_axil_awready) begin
          aw_done = 1;
          current_access.aw_taken = cycle - 1;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          w_done = 1;
          current_access.w_taken = cycle - 1;
        end
        if (s_axil_bvalid && s_axil_bready) begin
          waiting_access.ok = 1;
          waiting_access.response = s_axil_bresp;
          waiting_access.response_taken = cycle - 1;
          results[waiting.id] = waiting_access;
          waiting_busy = 0;
        end
        if (current_busy && aw_delay > 0)
          aw_delay--;
        if (current_busy && w_delay > 0)
          w_delay--;
        if (waiting_busy) begin
          b_cycles++;
          if (b_cycles > axil_timeout + waiting.response_delay) begin
            fail($sformatf("no B response for the write to %h", waiting.address));
            results[waiting.id] = waiting_access;
            waiting_busy = 0;
          end
        end
        if (current_busy && aw_done && w_done) begin
          if (!waiting_busy) begin
            waiting = current;
            waiting_access = current_access;
            waiting_busy = 1;
            current_busy = 0;
            b_cycles = 0;
            write_outstanding = 1;
          end
        end else if (current_busy) begin
          address_cycles++;
          if (address_cycles > axil_timeout + 8) begin
            fail($sformatf("write to %h not taken (AW %b, W %b)", current.address, aw_done, w_done));
            results[current.id] = current_access;
            current_busy = 0;
          end
        end
      end
    end
  end

  initial begin : read_master
    request_t current;
    access_t current_access;
    bit current_busy;
    bit ar_done;
    int cycles;
    int epoch;
    int held;
    current_busy = 0;
    ar_done = 0;
    epoch = 0;
    held = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    s_axil_araddr = 0;
    forever begin
      axil_drive_point();
      read_outstanding = current_busy && ar_done;

      if (epoch != axil_epoch) begin
        if (held >= axil_hold_cycles || !s_axil_arvalid) begin
          if (current_busy)
            results[current.id] = current_access;
          current_busy = 0;
          read_outstanding = 0;
          s_axil_arvalid = 0;
          s_axil_rready = 0;
          epoch = axil_epoch;
          held = 0;
        end else begin
          held++;
        end
      end

      if (epoch == axil_epoch) begin
        if (!current_busy && read_requests.size() != 0) begin
          current = read_requests.pop_front();
          current_access = fresh_access(0);
          current_busy = 1;
          ar_done = 0;
          cycles = 0;
        end
        s_axil_arvalid = current_busy && !ar_done;
        s_axil_araddr = s_axil_arvalid ? current.address : 12'($urandom);
        s_axil_rready = current_busy && ar_done && cycles >= current.response_delay;
      end

      @(posedge axil_clk);
      if (epoch == axil_epoch && current_busy) begin
        if (!ar_done && s_axil_arvalid && s_axil_arready) begin
          ar_done = 1;
          read_outstanding = 1;
          current_access.ar_taken = cycle - 1;
          cycles = 0;
        end else if (ar_done && s_axil_rvalid && s_axil_rready) begin
          current_access.ok = 1;
          current_access.data = s_axil_rdata;
          current_access.response = s_axil_rresp;
          current_access.response_taken = cycle - 1;
          results[current.id] = current_access;
          current_busy = 0;
        end else begin
          cycles++;
          if (cycles > axil_timeout + (ar_done ? current.response_delay : 8)) begin
            fail($sformatf("read of %h not %s", current.address, ar_done ? "answered" : "taken"));
            results[current.id] = current_access;
            current_busy = 0;
          end
        end
      end
    end
  end

  initial begin : stray_responses
    forever begin
      @(posedge axil_clk);
      if (checks_on && axil_rst_n) begin
        if (s_axil_bvalid && !write_outstanding)
          fail("s_axil_bvalid with no write outstanding");
        if (s_axil_rvalid && !read_outstanding)
          fail("s_axil_rvalid with no read outstanding");
      end
    end
  end

  task automatic axil_collect(input int id, output access_t access);
    while (!results.exists(id))
      axil_drive_point();
    access = results[id];
    results.delete(id);
  endtask

  // lead > 0 offers W that many cycles after AW, lead < 0 offers AW first by -lead cycles
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            input int lead, input int response_delay, output access_t access);
    request_t request;
    request.address = address;
    request.data = data;
    request.strobes = strobes;
    request.lead = lead;
    request.response_delay = response_delay;
    request.early = 0;
    request.id = next_request++;
    @(posedge axil_clk);
    write_requests.push_back(request);
    axil_collect(request.id, access);
  endtask

  task automatic axil_read(input logic [11:0] address, input int response_delay, output access_t access);
    request_t request;
    request.address = address;
    request.data = 0;
    request.strobes = 0;
    request.lead = 0;
    request.response_delay = response_delay;
    request.early = 0;
    request.id = next_request++;
    @(posedge axil_clk);
    read_requests.push_back(request);
    axil_collect(request.id, access);
  endtask

  // register helpers
  bit axil_jitter;

  function automatic int some_lead();
    return axil_jitter ? $urandom_range(4) - 2 : 0;
  endfunction

  function automatic int some_delay();
    return axil_jitter ? $urandom_range(3) : 0;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address & 12'hFFC)
      REG_ID: return "ID";
      REG_CONFIG: return "CONFIG";
      REG_CTRL: return "CTRL";
      REG_CMD: return "CMD";
      REG_STATUS: return "STATUS";
      REG_POINTS_REJECTED: return "POINTS_REJECTED";
      REG_COEF_REJECTED: return "COEF_REJECTED";
      REG_BATCHES_DONE: return "BATCHES_DONE";
      default: return $sformatf("offset %h", address);
    endcase
  endfunction

  // routine register accesses go through one process, so each use stays small
  typedef enum {
    HOST_CHECK,
    HOST_READ,
    HOST_WRITE
  } host_kind_t;

  typedef struct {
    host_kind_t kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    logic [1:0] response;
    string what;
    int id;
  } host_op_t;

  host_op_t host_ops[$];
  logic [31:0] host_done [int];
  int next_host_op;

  initial begin : host_agent
    forever begin
      host_op_t op;
      access_t access;
      axil_drive_point();
      if (host_ops.size() == 0)
        continue;
      op = host_ops.pop_front();
      case (op.kind)
        HOST_WRITE: begin
          axil_write(op.address, op.data, op.strobes, some_lead(), some_delay(), access);
          if (!access.ok)
            fail($sformatf("%s: write of %s got no response", op.what, register_name(op.address)));
          else if (access.response !== op.response)
            fail($sformatf("%s: write of %h (strobes %b) to %s answered %b, expected %b", op.what, op.data,
                           op.strobes, register_name(op.address), access.response, op.response));
          if (access.ok && access.response == OKAY && (op.address & 12'hFFC) == REG_CTRL) begin
            for (int i = 0; i < 4; i++)
              if (op.strobes[i])
                ctrl_model[8 * i +: 8] = op.data[8 * i +: 8];
            ctrl_model &= 32'h0000_3F01;
          end
        end
        default: begin
          axil_read(op.address, some_delay(), access);
          if (!access.ok)
            fail($sformatf("%s: read of %s got no response", op.what, register_name(op.address)));
          else if (access.response !== op.response
                   || op.kind == HOST_CHECK && access.data !== op.data)
            fail($sformatf("%s: %s read %h (response %b), expected %h (response %b)", op.what,
                           register_name(op.address), access.data, access.response, op.data, op.response));
        end
      endcase
      host_done[op.id] = access.data;
    end
  end

  task automatic host_access(input host_kind_t kind, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobes, input logic [1:0] response, input string what,
                             output logic [31:0] result);
    host_op_t op;
    op.kind = kind;
    op.address = address;
    op.data = data;
    op.strobes = strobes;
    op.response = response;
    op.what = what;
    op.id = next_host_op++;
    host_ops.push_back(op);
    while (!host_done.exists(op.id))
      axil_drive_point();
    result = host_done[op.id];
    host_done.delete(op.id);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                input logic [1:0] response, input string what);
    logic [31:0] ignored;
    host_access(HOST_WRITE, address, data, strobes, response, what, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    host_access(HOST_READ, address, 0, 0, OKAY, "register read", data);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] response,
                                input string what);
    logic [31:0] ignored;
    host_access(HOST_CHECK, address, expected, 0, response, what, ignored);
  endtask

  task automatic set_control(input bit enable, input int loop_len);
    write_register(REG_CTRL, {18'b0, 6'(loop_len), 7'b0, enable}, 4'hF, OKAY, "control");
  endtask

  task automatic clear_errors();
    write_register(REG_CMD, 32'h1, 4'hF, OKAY, "CLEAR_ERRORS");
    points_rejected_model = 0;
    coef_rejected_model = 0;
    points_error_model = 0;
    coef_error_model = 0;
    axil_wait(2);
  endtask

  // the levels read back once the block is quiet
  task automatic check_counters(input string what);
    check_register(REG_POINTS_REJECTED, points_rejected_model, OKAY, what);
    check_register(REG_COEF_REJECTED, coef_rejected_model, OKAY, what);
    check_register(REG_BATCHES_DONE, batches_done_model, OKAY, what);
  endtask

  task automatic check_idle(input string what);
    check_register(REG_STATUS, status_model(0, 0), OKAY, what);
    check_counters(what);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input longint limit, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_register(REG_STATUS, status);
      if (status[bit_index] == value)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS bit %0d did not become %b in %0d cycles (STATUS %h)", what, bit_index, value,
                       limit, status));
        break;
      end
      axil_wait(4);
    end
  endtask

  // waits for the input queue to drain and every expected result to arrive
  task automatic wait_sent(input longint limit, input string what);
    longint start;
    start = cycle;
    while (source_queue.size() != 0) begin
      clk_wait(8);
      if (cycle - start > limit) begin
        fail($sformatf("%s: input not taken after %0d cycles (%0d beats left)", what, limit, source_queue.size()));
        break;
      end
    end
    clk_align();
  endtask

  task automatic wait_results(input longint limit, input string what);
    longint start;
    start = cycle;
    while (source_queue.size() != 0 || expect_queue.size() != 0) begin
      clk_wait(16);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d input beats and %0d output beats outstanding after %0d cycles", what,
                       source_queue.size(), expect_queue.size(), limit));
        break;
      end
    end
    clk_align();
  endtask

  task automatic wait_source_beats(input longint count, input longint limit, input string what);
    longint target;
    longint start;
    target = source_beats + count;
    start = cycle;
    while (source_beats < target) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d input beats not taken in %0d cycles", what, count, limit));
        break;
      end
    end
  endtask

  task automatic wait_sink_beats(input longint count, input longint limit, input string what);
    longint target;
    longint start;
    target = sink_beats + count;
    start = cycle;
    while (sink_beats < target) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d output beats not seen in %0d cycles", what, count, limit));
        break;
      end
    end
  endtask

  // resets
  // Offsets put an asynchronous edge into each half cycle of clk within one axil_clk cycle: before the
  // falling edge that follows an axil_clk rising edge, after it, after the clk-only rising edge, and after
  // the next falling edge.
  function automatic real phase_offset_ns(input int phase);
    return ((2 * (phase % 4) + 1) * period_ps / 4) / 1000.0;
  endfunction

  function automatic void assert_core_reset();
    rst_n = 0;
    checks_on = 1;
    core_fall_cycle = cycle;
    core_epoch++;
    source_hold_cycles = $urandom_range(CORE_RESET_CYCLES - 4);
    expect_queue.delete();
    clear_core_model();
  endfunction

  function automatic void assert_axil_reset();
    axil_rst_n = 0;
    checks_on = 1;
    axil_epoch++;
    axil_hold_cycles = $urandom_range(AXIL_RESET_CYCLES - 3);
    ctrl_model = CTRL_RESET;
  endfunction

  // asserts the chosen resets at a phase within an axil_clk cycle and holds each for its length
  task automatic pulse_resets(input bit core, input bit axil, input int phase, input int core_cycles,
                              input int axil_cycles);
    @(posedge axil_clk);
    #(phase_offset_ns(phase));
    if (core)
      assert_core_reset();
    if (axil)
      assert_axil_reset();
    fork
      if (core) begin
        #(core_cycles * period_ps / 1000.0);
        rst_n = 1;
        core_rise_cycle = cycle;
      end
      if (axil) begin
        #(2 * axil_cycles * period_ps / 1000.0);
        axil_rst_n = 1;
      end
    join
  endtask

  // queued here, a beat is offered in the first clk cycle after a reset ends
  task automatic first_core_cycle();
    @(posedge clk);
  endtask

  // a read offered in the first axil_clk cycle after axil_rst_n rises
  task automatic first_axil_read(input string what);
    access_t access;
    longint released;
    released = cycle;
    axil_read(REG_CTRL, 0, access);
    if (!access.ok)
      fail($sformatf("%s: first read after the reset got no response", what));
    else if (access.response !== OKAY || access.data !== ctrl_model)
      fail($sformatf("%s: first read after the reset gave CTRL %h (response %b), expected %h", what, access.data,
                     access.response, ctrl_model));
    else if (access.ar_taken - released > 2 * (AXIL_RESET_CYCLES + 4))
      fail($sformatf("%s: first read after the reset taken %0d cycles after the release", what,
                     access.ar_taken - released));
  endtask

  task automatic power_on();
    rst_n = 1;
    axil_rst_n = 1;
    test_mode = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    s_axil_awaddr = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_araddr = 0;
    clk_wait(3 + $urandom_range(3));

    // Both resets at their minimum length, from whatever state the block woke up in. Nothing is judged before
    // they assert.
    pulse_resets(1, 1, $urandom_range(3), CORE_RESET_CYCLES, AXIL_RESET_CYCLES);
    first_axil_read("power-on");
    wait_status(CORE_RESET_BIT, 0, 64, "power-on");

    // six lanes are planned, and three to nine in steps of three are allowed
    read_register(REG_CONFIG, config_value);
    lanes = config_value[3:0];
    if (config_value[31:8] != 0 || config_value[7:4] != 4 || !(lanes inside {3, 6, 9})) begin
      fail($sformatf("CONFIG reads %h, not READ_LATENCY 4 with 3, 6 or 9 lanes", config_value));
      lanes = 6;
    end
  endtask

  task automatic load_coefficients(input int set);
    queue_coefficient_set(set);
    wait_sent(4 * COEF_BEATS + 2000, "coefficient load");
    wait_status(COEF_VALID_BIT, 1, 2000, "coefficient load");
  endtask

  // AXI4-Lite traffic beside a test: reads whose values are known, checked against reset timing
  bit traffic_on;
  bit traffic_running;

  task automatic register_traffic();
    access_t access;
    traffic_running = 1;
    while (traffic_on) begin
      int choice;
      choice = $urandom_range(3);
      case (choice)
        0: begin
          axil_read(REG_ID, some_delay(), access);
          if (access.ok && (access.data !== ID_VALUE || access.response !== OKAY))
            fail($sformatf("traffic: ID read %h (response %b)", access.data, access.response));
        end
        1: begin
          axil_read(REG_CONFIG, some_delay(), access);
          if (access.ok && (access.data !== config_value || access.response !== OKAY))
            fail($sformatf("traffic: CONFIG read %h (response %b)", access.data, access.response));
        end
        2: begin
          axil_read(REG_CTRL, some_delay(), access);
          if (access.ok && (access.data !== ctrl_model || access.response !== OKAY))
            fail($sformatf("traffic: CTRL read %h (response %b), expected %h", access.data, access.response,
                           ctrl_model));
        end
        default: begin
          axil_read(REG_STATUS, some_delay(), access);
          if (access.ok) begin
            // CORE_RESET within 4 axil_clk cycles of the fall, and within 8 of the rise
            if (access.response !== OKAY)
              fail($sformatf("traffic: STATUS read answered %b", access.response));
            else if (!rst_n && core_fall_cycle + 8 <= access.ar_taken && access.data[CORE_RESET_BIT] !== 1)
              fail($sformatf("traffic: STATUS.CORE_RESET is 0 %0d clk cycles into a core reset",
                             access.ar_taken - core_fall_cycle));
            else if (rst_n && core_rise_cycle > core_fall_cycle && core_rise_cycle + 16 <= access.ar_taken
                     && access.data[CORE_RESET_BIT] !== 0)
              fail($sformatf("traffic: STATUS.CORE_RESET is 1 %0d clk cycles after a core reset",
                             access.ar_taken - core_rise_cycle));
          end
        end
      endcase
      axil_wait($urandom_range(2));
    end
    traffic_running = 0;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (traffic_running)
      @(negedge clk);
  endtask

  // cycles a loop step from the last result beats of back-to-back batches, rounded up
  function automatic void report_step_cycles(input int first_job, input int count, input int loop_len,
                                             input string what);
    longint span;
    longint step_cycles;
    for (int b = first_job + 1; b < first_job + count; b++) begin
      if (job_points_cycle[b] > job_first_cycle[b - 1])
        fail($sformatf("%s: points of %s taken at cycle %0d, after %s had ended (%0d)", what, job_label[b],
                       job_points_cycle[b], job_label[b - 1], job_first_cycle[b - 1]));
      $display("%s: %s ended %0d cycles after %s", what, job_label[b], job_last_cycle[b] - job_last_cycle[b - 1],
               job_label[b - 1]);
    end
    span = job_last_cycle[first_job + count - 1] - job_last_cycle[first_job];
    step_cycles = (span + (count - 1) * loop_len - 1) / ((count - 1) * loop_len);
    $display("FIGURE step_cycles %0d", step_cycles);
    $display("FIGURE lanes %0d", lanes);
    if (step_cycles * lanes > 190_000)
      fail($sformatf("%s: %0d cycles a step at %0d lanes is over 190,000 lane cycles", what, step_cycles, lanes));
  endfunction

  // workload
  task automatic run_workload();
    logic [31:0] status;
    bit overlap_seen;

    power_on();
    arm_watchdog(4 * COEF_BEATS + WORKLOAD_BATCHES * batch_cycles(WORKLOAD_LOOP));
    check_register(REG_ID, ID_VALUE, OKAY, "workload");
    load_coefficients(1);
    set_control(1, WORKLOAD_LOOP);

    for (int b = 0; b < WORKLOAD_BATCHES; b++)
      queue_batch(b, WORKLOAD_LOOP);

    // status polled all through, as a host would
    overlap_seen = 0;
    while (source_queue.size() != 0 || expect_queue.size() != 0) begin
      read_register(REG_STATUS, status);
      if (status[BUSY_BIT] && status[OUTPUT_BUSY_BIT])
        overlap_seen = 1;
      if (status[CORE_RESET_BIT] || !status[COEF_VALID_BIT] || status[POINTS_ERROR_BIT] || status[COEF_ERROR_BIT])
        fail($sformatf("workload: STATUS %h while batches run", status));
      axil_wait(4);
    end
    clk_wait(16);
    check_idle("workload");
    if (!overlap_seen)
      fail("workload: STATUS never showed results streaming while a batch ran");
    report_step_cycles(0, WORKLOAD_BATCHES, WORKLOAD_LOOP, "workload");
  endtask

  // full loop of 63 steps, with the next batch's points taken while each batch runs
  task automatic run_full_loop();
    power_on();
    arm_watchdog(4 * COEF_BEATS + FULL_LOOP_BATCHES * batch_cycles(FULL_LOOP));
    load_coefficients(1);
    set_control(1, FULL_LOOP);
    for (int b = 0; b < FULL_LOOP_BATCHES; b++)
      queue_batch(b, FULL_LOOP);
    wait_results(FULL_LOOP_BATCHES * batch_cycles(FULL_LOOP), "full loop");
    clk_wait(16);
    check_idle("full_loop");
    report_step_cycles(0, FULL_LOOP_BATCHES, FULL_LOOP, "full_loop");
  endtask

  // a second coefficient set after a batch
  task automatic run_reload();
    power_on();
    arm_watchdog(8 * COEF_BEATS + batch_cycles(1) + batch_cycles(3));
    load_coefficients(1);
    set_control(1, 3);
    queue_batch(6, 3);
    wait_results(batch_cycles(3), "reload, first set");
    check_counters("reload, first set");

    note("second set after the first, one step");
    load_coefficients(2);
    check_register(REG_STATUS, status_model(0, 0), OKAY, "reload, second set loaded");
    set_control(1, 1);
    queue_batch(EDGE_BATCH, 1);
    wait_results(batch_cycles(1), "reload, second set");
    clk_wait(16);
    check_idle("reload");
  endtask

  // random gaps on the input, random ready on the output, and an output stall across a batch end
  task automatic run_backpressure();
    longint duration;
    power_on();
    arm_watchdog(8 * COEF_BEATS + 4 * batch_cycles(1));
    set_control(1, 1);
    source_gap_pct = 40;
    sink_ready_pct = 50;
    scramble_user = 1;
    load_coefficients(1);

    queue_batch(1, 1);
    queue_batch(2, 1);
    queue_short_points(5, "short packet behind two batches");
    wait_sink_beats(10, 2 * batch_cycles(1), "first results under backpressure");
    duration = cycle - job_points_cycle[0];

    // the second batch must reach its end while the first one's results are held
    sink_stall = 1;
    clk_wait(duration + 4000);
    check_register(REG_STATUS, status_model(1, 1), OKAY, "backpressure, output held");
    sink_stall = 0;
    wait_results(3 * batch_cycles(1), "backpressure");
    clk_wait(16);
    check_idle("backpressure");
  endtask

  // register access rules
  task automatic same_cycle_read_write(input logic [31:0] value, input int lead, input int r_delay);
    access_t read;
    access_t write;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint write_taken;
    old_value = ctrl_model;
    new_value = value & 32'h0000_3F01;
    axil_align();
    fork
      axil_read(REG_CTRL, r_delay, read);
      axil_write(REG_CTRL, value, 4'hF, lead, 0, write);
    join
    if (!read.ok || !write.ok || write.response !== OKAY || read.response !== OKAY) begin
      fail("read beside a write: no response or an error response");
    end else begin
      write_taken = write.aw_taken > write.w_taken ? write.aw_taken : write.w_taken;
      if (read.ar_taken <= write_taken && read.data !== old_value)
        fail($sformatf("read beside a write (AR at %0d, write at %0d): %h, expected the old value %h", read.ar_taken,
                       write_taken, read.data, old_value));
      else if (read.ar_taken > write.response_taken && read.data !== new_value)
        fail($sformatf("read after a write's response: %h, expected %h", read.data, new_value));
      else if (read.data !== old_value && read.data !== new_value)
        fail($sformatf("read beside a write: %h, neither %h nor %h", read.data, old_value, new_value));
    end
    ctrl_model = new_value;
  endtask

  // a second write offered while the first waits for its response
  task automatic overlapping_writes();
    request_t first;
    request_t second;
    access_t first_access;
    access_t second_access;
    first.address = REG_CTRL;
    first.data = 32'h0000_0700;
    first.strobes = 4'hF;
    first.lead = 0;
    first.response_delay = 6;
    first.early = 0;
    first.id = next_request++;
    second = first;
    second.data = 32'h0000_0801;
    second.response_delay = 0;
    second.early = 1;
    second.id = next_request++;
    @(posedge axil_clk);
    write_requests.push_back(first);
    write_requests.push_back(second);
    axil_collect(first.id, first_access);
    axil_collect(second.id, second_access);
    if (!first_access.ok || first_access.response !== OKAY || !second_access.ok || second_access.response !== OKAY)
      fail("two writes in a row: a missing or error response");
    else if (second_access.aw_taken <= first_access.response_taken
             || second_access.w_taken <= first_access.response_taken)
      fail($sformatf("second write taken (AW %0d, W %0d) before the first write's response (%0d)",
                     second_access.aw_taken, second_access.w_taken, first_access.response_taken));
    ctrl_model = 32'h0000_0801;
    check_register(REG_CTRL, ctrl_model, OKAY, "two writes in a row");
  endtask

  // cycles from the end of a reset to the first transfer offered right after it
  task automatic release_latency(output longint core_cycles, output longint axil_cycles);
    access_t access;
    logic [127:0] beats[$];
    pulse_resets(1, 1, 1, CORE_RESET_CYCLES, AXIL_RESET_CYCLES);
    fork
      begin
        first_core_cycle();
        beats.push_back(random_beat());
        queue_points(beats, -1, 0, "one-beat points packet after a reset");
        wait_source_beats(1, 200, "beat after a reset");
        core_cycles = source_first_cycle - core_rise_cycle;
      end
      begin
        axil_read(REG_ID, 0, access);
        axil_cycles = access.ar_taken - core_rise_cycle;
        if (!access.ok || access.data !== ID_VALUE)
          fail("read after a reset: no response or a wrong ID");
      end
    join
    ctrl_model = CTRL_RESET;
    set_control(1, 1);
    wait_results(4000, "packet after a reset");
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [8] = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    logic [11:0] read_only [6] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_POINTS_REJECTED, REG_COEF_REJECTED,
                                   REG_BATCHES_DONE};
    logic [31:0] read_only_values [6];
    access_t access;

    power_on();
    arm_watchdog(40_000);
    read_only_values = '{ID_VALUE, config_value, 32'h0, 32'h0, 32'h0, 32'h0};

    note("reset values");
    check_register(REG_ID, ID_VALUE, OKAY, "reset value");
    check_register(REG_CONFIG, config_value, OKAY, "reset value");
    check_register(REG_CTRL, CTRL_RESET, OKAY, "reset value");
    check_register(REG_CMD, 0, OKAY, "reset value");
    check_register(REG_STATUS, 0, OKAY, "reset value");
    check_register(REG_POINTS_REJECTED, 0, OKAY, "reset value");
    check_register(REG_COEF_REJECTED, 0, OKAY, "reset value");
    check_register(REG_BATCHES_DONE, 0, OKAY, "reset value");

    note("an address with bits 1:0 set matches no register");
    check_register(REG_ID | 12'h3, 0, SLVERR, "unaligned read");
    check_register(REG_CONFIG | 12'h1, 0, SLVERR, "unaligned read");
    write_register(REG_CTRL | 12'h2, 32'h0000_0501, 4'hF, SLVERR, "unaligned write");
    check_register(REG_CTRL, CTRL_RESET, OKAY, "unaligned write");

    note("offsets outside the map");
    foreach (unmapped[i]) begin
      check_register(unmapped[i], 0, SLVERR, "outside the map");
      write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "outside the map");
    end
    check_register(REG_CTRL, ctrl_model, OKAY, "after writes outside the map");

    note("read-only registers refuse writes");
    foreach (read_only[i]) begin
      write_register(read_only[i], ~read_only_values[i], 4'hF, SLVERR, "read-only");
      check_register(read_only[i], read_only_values[i], OKAY, "read-only");
    end
    check_register(REG_STATUS, 0, OKAY, "after writes to read-only registers");

    note("CTRL fields, unused bits and refused loop lengths");
    write_register(REG_CTRL, 32'hFFFF_FFFF, 4'hF, OKAY, "all ones");
    check_register(REG_CTRL, 32'h0000_3F01, OKAY, "all ones");
    write_register(REG_CTRL, 32'h0000_0000, 4'hF, SLVERR, "loop length 0");
    check_register(REG_CTRL, 32'h0000_3F01, OKAY, "loop length 0");
    write_register(REG_CTRL, 32'hFFFF_C0FE, 4'hF, SLVERR, "loop length 0, other bits set");
    check_register(REG_CTRL, 32'h0000_3F01, OKAY, "loop length 0, other bits set");
    for (int loop_len = 1; loop_len <= 63; loop_len += 31) begin
      write_register(REG_CTRL, {18'b0, 6'(loop_len), 8'b0}, 4'hF, OKAY, "loop length");
      check_register(REG_CTRL, {18'b0, 6'(loop_len), 8'b0}, OKAY, "loop length");
    end

    note("byte strobes");
    write_register(REG_CTRL, 32'h0000_2A01, 4'b0001, OKAY, "strobe byte 0");
    check_register(REG_CTRL, 32'h0000_3F01, OKAY, "strobe byte 0");
    write_register(REG_CTRL, 32'h0000_2A00, 4'b0010, OKAY, "strobe byte 1");
    check_register(REG_CTRL, 32'h0000_2A01, OKAY, "strobe byte 1");
    write_register(REG_CTRL, 32'h0000_0000, 4'b0001, OKAY, "loop length 0 with byte 1 off");
    check_register(REG_CTRL, 32'h0000_2A00, OKAY, "loop length 0 with byte 1 off");
    write_register(REG_CTRL, 32'h0000_0001, 4'b0010, SLVERR, "loop length 0 with byte 1 on");
    check_register(REG_CTRL, 32'h0000_2A00, OKAY, "loop length 0 with byte 1 on");
    write_register(REG_CTRL, 32'h0000_1101, 4'b1100, OKAY, "strobe bytes 2 and 3");
    check_register(REG_CTRL, 32'h0000_2A00, OKAY, "strobe bytes 2 and 3");
    write_register(REG_CTRL, 32'h0000_1101, 4'b0000, OKAY, "no strobes");
    check_register(REG_CTRL, 32'h0000_2A00, OKAY, "no strobes");

    note("CMD");
    write_register(REG_CMD, 32'h1, 4'hF, OKAY, "CMD");
    write_register(REG_CMD, 32'h0, 4'hF, OKAY, "CMD");
    write_register(REG_CMD, 32'hFFFF_FFFF, 4'b1110, OKAY, "CMD without byte 0");
    check_register(REG_CMD, 0, OKAY, "CMD");

    note("AW and W in every order, with slow and fast response handshakes");
    for (int lead = -4; lead <= 4; lead++) begin
      logic [31:0] value;
      value = {18'b0, 6'(lead + 10), 7'b0, 1'(lead)};
      axil_write(REG_CTRL, value, 4'hF, lead, $urandom_range(4), access);
      if (!access.ok || access.response !== OKAY)
        fail($sformatf("write with W %0d cycles after AW: response %b", lead, access.response));
      ctrl_model = value;
      axil_read(REG_CTRL, $urandom_range(4), access);
      if (!access.ok || access.data !== value)
        fail($sformatf("write with W %0d cycles after AW: read back %h, expected %h", lead, access.data, value));
    end

    note("read and write of CTRL together");
    for (int i = 0; i < 12; i++)
      same_cycle_read_write({18'b0, 6'(i + 1), 7'b0, 1'(i)}, i % 3 - 1, i % 4);
    overlapping_writes();

    note("core reset alone");
    fork
      pulse_resets(1, 0, 1, 64, 0);
      begin
        clk_wait(12);
        check_register(REG_STATUS, 32'h1, OKAY, "core reset");
        write_register(REG_CMD, 32'h1, 4'hF, SLVERR, "CMD during core reset");
        check_register(REG_CTRL, ctrl_model, OKAY, "core reset");
      end
    join
    axil_wait(8);
    check_register(REG_STATUS, 0, OKAY, "after core reset");
    write_register(REG_CMD, 32'h1, 4'hF, OKAY, "CMD after core reset");

    note("test mode bypasses the reset synchronizers");
    begin
      longint core_normal;
      longint axil_normal;
      longint core_test;
      longint axil_test;
      release_latency(core_normal, axil_normal);
      test_mode = 1;
      release_latency(core_test, axil_test);
      test_mode = 0;
      clk_wait(4);
      $display("first transfers after a reset: clk %0d and %0d cycles, axil_clk %0d and %0d cycles in test mode",
               core_normal, core_test, axil_normal / 2, axil_test / 2);
      if (core_test >= core_normal || axil_test >= axil_normal)
        fail("test mode does not shorten the release of either reset");
      clear_errors();
    end

    note("register reset alone, at every phase, with a read in the first cycle after it");
    for (int phase = 0; phase < 4; phase++) begin
      set_control(1, phase + 1);
      pulse_resets(0, 1, phase, 0, AXIL_RESET_CYCLES);
      first_axil_read($sformatf("register reset, phase %0d", phase));
    end
    check_idle("registers");
  endtask

  // malformed packets, rejected jobs, and a coefficient packet that has to wait
  task automatic run_bad_packets();
    logic [127:0] beats[$];
    longint busy_read_cycle;
    longint coef_taken;
    int jobs_before;

    power_on();
    arm_watchdog(16 * COEF_BEATS + 3 * batch_cycles(1));
    set_control(1, 1);

    note("points with no coefficients");
    queue_batch(0, 1);
    wait_results(4000, "points with no coefficients");
    check_idle("points with no coefficients");

    // all twelve elements go into one packet, because a single one taken for p or above rejects it
    note("coefficients just below p are taken");
    coefficients_of(1, beats);
    for (int k = 0; k < 12; k++)
      put_element(beats, 67 * k + 5, MODULUS - (384'd1 << (32 * k)));
    queue_coefficients(beats, 1, "coefficient elements p - 2^(32k)");
    wait_sent(4 * COEF_BEATS, "coefficient elements below p");
    wait_status(COEF_VALID_BIT, 1, 200, "coefficient elements below p");
    check_idle("coefficients just below p");

    note("rejected coefficient packets, points behind them, good coefficients and a batch");
    coefficients_of(1, beats);
    beats.push_back(random_beat());
    beats.push_back(random_beat());
    beats.push_back(random_beat());
    queue_coefficients(beats, 1, "long coefficient packet");
    coefficients_of(2, beats);
    put_element(beats, 500, MODULUS);
    queue_coefficients(beats, 2, "coefficient element 500 equal to p");
    // the short packet leaves the second set in the first 100 elements, so batch 3 is exact only if the good
    // packet after it is written whole
    coefficients_of(2, beats);
    beats = beats[0:299];
    queue_coefficients(beats, 2, "short coefficient packet");
    queue_batch(1, 1);
    queue_coefficient_set(1);
    queue_batch(3, 1);
    wait_sent(5 * COEF_BEATS + 3 * batch_cycles(1), "rejected coefficient packets");

    // batch 3 runs on while the counters are read and cleared
    while (expect_queue.size() > RESULT_BEATS)
      clk_wait(8);
    wait_status(BUSY_BIT, 1, 1000, "batch 3 queued");
    check_register(REG_STATUS, status_model(1, 0), OKAY, "rejected coefficient packets");
    check_counters("rejected coefficient packets");
    clear_errors();
    check_register(REG_STATUS, status_model(1, 0), OKAY, "cleared");
    check_counters("cleared");

    note("a rejected points packet between two batches, then every kind of bad points packet");
    bad_points_of(0, beats);
    queue_points(beats, -1, 0, "points_bad packet 0");
    queue_batch(7, 1);
    for (int k = 1; k < BAD_PACKETS; k++) begin
      bad_points_of(k, beats);
      queue_points(beats, -1, 0, $sformatf("points_bad packet %0d", k));
    end
    points_of(3, beats);
    beats = beats[0:46];
    queue_points(beats, -1, 0, "47-beat points packet");
    points_of(3, beats);
    beats.push_back(random_beat());
    queue_points(beats, -1, 0, "49-beat points packet");
    points_of(4, beats);
    put_element(beats, 0, MODULUS);
    queue_points(beats, -1, 0, "first element equal to p");
    points_of(5, beats);
    put_element(beats, 15, {1'b1, 383'b0});
    queue_points(beats, -1, 0, "last element 2^383");
    points_of(6, beats);
    put_element(beats, 7, MODULUS + 384'd1);
    queue_points(beats, -1, 0, "element p + 1");
    queue_short_points(1, "one-beat points packet");
    queue_short_points(3, "three-beat points packet");

    // p with one 32-bit word raised, in every word and at every beat of an element
    for (int k = 0; k < 12; k++) begin
      points_of(k % BATCHES, beats);
      put_element(beats, (5 * k) % 16, MODULUS + (384'd1 << (32 * k)));
      queue_points(beats, -1, 0, $sformatf("element p + 2^%0d", 32 * k));
    end
    wait_sent(3 * batch_cycles(1), "bad points behind a batch");

    note("second coefficient set behind the jobs");
    jobs_before = jobs;
    queue_coefficient_set(2);
    busy_read_cycle = -1;
    while (source_queue.size() == COEF_BEATS) begin
      access_t access;
      axil_read(REG_STATUS, 0, access);
      if (access.ok && access.data[BUSY_BIT])
        busy_read_cycle = access.ar_taken;
    end
    coef_taken = source_first_cycle;
    if (!source_first_user)
      fail("bench: the packet taken was not the coefficient packet");
    if (busy_read_cycle < 0)
      fail("STATUS.BUSY never read 1 while the coefficient packet waited");
    else if (coef_taken + 4 <= busy_read_cycle)
      fail($sformatf("coefficient packet taken at cycle %0d, but STATUS.BUSY read 1 at cycle %0d", coef_taken,
                     busy_read_cycle));
    wait_results(4 * COEF_BEATS + 4000, "results ahead of the coefficient packet");
    wait_status(COEF_VALID_BIT, 1, 2000, "second coefficient set");
    if (job_last_cycle[jobs_before - 1] < 0 || coef_taken > job_last_cycle[jobs_before - 1] + 32)
      fail($sformatf("coefficient packet taken at cycle %0d, earlier results ended at cycle %0d", coef_taken,
                     job_last_cycle[jobs_before - 1]));
    clk_wait(16);
    check_idle("bad points packets");

    clear_errors();
    check_idle("cleared at the end");
  endtask

  // one-beat packets, each rejected as short
  task automatic one_beat_packets(input bit coefficients, input int count);
    logic [127:0] beats[$];
    for (int i = 0; i < count; i++) begin
      beats.delete();
      beats.push_back(random_beat());
      if (coefficients)
        queue_coefficients(beats, 1, "one-beat coefficient packet");
      else
        queue_points(beats, -1, 0, "one-beat points packet");
    end
  endtask

  // ten error events back to back, in both phases of axil_clk, and clears among them
  task automatic run_crossing();
    power_on();
    arm_watchdog(60_000);
    set_control(1, 1);

    for (int phase = 0; phase < 2; phase++) begin
      @(posedge axil_clk);
      clk_wait(phase);
      one_beat_packets(0, 10);
      wait_results(10 * 600 + 2000, "ten one-beat points packets");
      check_idle($sformatf("ten rejected points packets, phase %0d", phase));

      @(posedge axil_clk);
      clk_wait(phase);
      one_beat_packets(1, 10);
      wait_sent(2000, "ten one-beat coefficient packets");
      clk_wait(8);
      check_idle($sformatf("ten rejected coefficient packets, phase %0d", phase));
      clear_errors();
      check_idle($sformatf("cleared, phase %0d", phase));
    end

    note("clears among bursts of events");
    for (int offset = 0; offset < 8; offset++) begin
      access_t access;
      logic [31:0] count;
      longint clear_at;
      int counted_min;
      int counted_max;
      longint accepted [$];

      fork
        begin
          one_beat_packets(1, 24);
          while (source_queue.size() != 0) begin
            @(posedge clk);
            if (s_axis_tvalid && s_axis_tready)
              accepted.push_back(cycle - 1);
          end
        end
        begin
          clk_wait(4 + offset);
          axil_write(REG_CMD, 32'h1, 4'hF, 0, 0, access);
        end
      join
      clk_wait(8);
      read_register(REG_COEF_REJECTED, count);

      // the clear acts within 4 cycles of the write's last handshake
      clear_at = access.aw_taken > access.w_taken ? access.aw_taken : access.w_taken;
      counted_min = 0;
      counted_max = 0;
      foreach (accepted[i]) begin
        if (accepted[i] > clear_at + 4)
          counted_min++;
        if (accepted[i] >= clear_at - 1)
          counted_max++;
      end
      if (!access.ok || access.response !== OKAY)
        fail("clear among events: no response or an error response");
      if (count < counted_min || count > counted_max)
        fail($sformatf("clear %0d cycles into a burst of %0d events: COEF_REJECTED %0d, expected %0d to %0d", offset,
                       accepted.size(), count, counted_min, counted_max));
      clear_errors();
    end
    check_idle("crossing");
  endtask

  // Rejected packets from the first beat the port takes after a core reset. A command left over from before the
  // reset would clear some of them.
  task automatic events_after_core_reset(input string what);
    first_core_cycle();
    one_beat_packets(1, 2);
    one_beat_packets(0, 1);
    one_beat_packets(1, 2);
    wait_source_beats(1, 40, what);
    if (source_first_cycle > core_rise_cycle + 10)
      fail($sformatf("%s: first beat taken %0d cycles after the reset ended", what,
                     source_first_cycle - core_rise_cycle));
    wait_results(4000, what);
    check_idle(what);
  endtask

  // a core reset of the minimum length, asserted some clk cycles and quarter cycles from now
  task automatic core_reset_after(input int cycles, input int quarters);
    clk_wait(cycles);
    #(quarters * period_ps / 4000.0);
    assert_core_reset();
    #(CORE_RESET_CYCLES * period_ps / 1000.0);
    rst_n = 1;
    core_rise_cycle = cycle;
  endtask

  int okay_answers;
  int slverr_answers;
  int okay_bound;
  int slverr_bound;

  // A CMD write whose effect lands before the core reset falls must be answered OKAY, and one that lands once
  // STATUS.CORE_RESET has had time to read 1, and before the reset ends, must be answered SLVERR. Either way no
  // command may act after the reset.
  task automatic clear_around_core_reset(input int delay, input int quarters);
    access_t access;
    longint taken;
    string what;
    what = $sformatf("CMD beside a core reset after %0d clk cycles and %0d quarters", delay, quarters);
    fork
      begin
        @(posedge axil_clk);
        clk_wait(19);
        axil_write(REG_CMD, 32'h1, 4'hF, 0, 0, access);
      end
      begin
        @(posedge axil_clk);
        core_reset_after(delay, quarters);
        events_after_core_reset(what);
      end
    join

    // the handshake is at the edge after the sampled cycle, and the write acts one axil_clk cycle later
    taken = access.aw_taken > access.w_taken ? access.aw_taken : access.w_taken;
    if (!access.ok)
      fail($sformatf("%s: no response", what));
    else if (access.response !== OKAY && access.response !== SLVERR)
      fail($sformatf("%s: answered %b", what, access.response));
    if (core_fall_cycle >= taken + 3) begin
      okay_bound++;
      if (access.response !== OKAY)
        fail($sformatf("%s: taken at cycle %0d, reset at %0d, answered %b", what, taken, core_fall_cycle,
                       access.response));
    end
    if (taken >= core_fall_cycle + 8 && taken + 3 <= core_rise_cycle) begin
      slverr_bound++;
      if (access.response !== SLVERR)
        fail($sformatf("%s: taken at cycle %0d, reset at %0d, answered %b", what, taken, core_fall_cycle,
                       access.response));
    end
    if (access.response === OKAY)
      okay_answers++;
    else
      slverr_answers++;
  endtask

  // core reset alone, in the middle of every kind of traffic
  task automatic run_reset_core();
    power_on();
    arm_watchdog(44 * COEF_BEATS + 3 * batch_cycles(1) + 100_000);
    set_control(1, 1);

    traffic_on = 1;
    fork
      register_traffic();
    join_none

    for (int k = 0; k < 12; k++) begin
      case (k / 4)
        0: begin
          queue_coefficient_set(1);
          wait_source_beats($urandom_range(400, 20), 4 * COEF_BEATS, "coefficients before a core reset");
        end
        1: begin
          queue_short_points(1, "one-beat points packet");
          wait_sink_beats($urandom_range(120, 2), 4 * COEF_BEATS + 2000, "results before a core reset");
        end
        default: begin
          queue_short_points(1, "one-beat points packet");
          queue_coefficient_set(1);
          wait_source_beats($urandom_range(40, 2), 4 * COEF_BEATS, "packets before a core reset");
        end
      endcase
      pulse_resets(1, 0, k % 4, CORE_RESET_CYCLES, 0);

      // a packet offered in the first cycle after the reset
      first_core_cycle();
      queue_coefficient_set(1);
      wait_source_beats(8, 200, "coefficients after a core reset");
      if (source_first_cycle < core_rise_cycle || source_first_cycle > core_rise_cycle + 40)
        fail($sformatf("core reset %0d: first beat after the reset taken at cycle %0d, reset ended at %0d", k,
                       source_first_cycle, core_rise_cycle));
    end
    wait_results(4 * COEF_BEATS, "after the core resets");

    note("CMD refused during a long core reset");
    fork
      pulse_resets(1, 0, 2, 64, 0);
      begin
        clk_wait(16);
        write_register(REG_CMD, 32'h1, 4'hF, SLVERR, "CMD during core reset");
      end
    join
    stop_traffic();
    axil_wait(8);
    check_idle("after a long core reset");

    // the core's copy of the command state must follow the register side through the reset
    note("an odd number of clears, then a core reset alone");
    for (int k = 0; k < 4; k++) begin
      repeat (k == 0 ? 1 : 2)
        clear_errors();
      check_idle($sformatf("%0d clears", 2 * k + 1));
      pulse_resets(1, 0, k, CORE_RESET_CYCLES, 0);
      events_after_core_reset($sformatf("events after %0d clears and a core reset", 2 * k + 1));
    end

    // the reset lands while the head is granted, just before or as it is taken
    note("core resets while a packet head waits at the port");
    for (int k = 0; k < 48; k++) begin
      string kind;
      string what;
      kind = k < 24 ? "points" : "coefficient";
      what = $sformatf("core reset %0d quarter cycles after a %s head", 4 * ((k % 24) / 4) + 2 * (k % 4) + 1, kind);
      clk_align();
      one_beat_packets(k >= 24, 1);
      @(negedge clk);
      core_reset_after((k % 24) / 4, 2 * (k % 4) + 1);
      events_after_core_reset(what);
    end

    note("CMD writes around a core reset assertion");
    okay_answers = 0;
    slverr_answers = 0;
    okay_bound = 0;
    slverr_bound = 0;
    for (int k = 0; k < 48; k++)
      clear_around_core_reset(10 + k / 2, 2 * (k % 2) + 1);
    $display("CMD around a core reset: %0d answered OKAY (%0d had to), %0d SLVERR (%0d had to)", okay_answers,
             okay_bound, slverr_answers, slverr_bound);
    if (okay_bound == 0 || slverr_bound == 0 || okay_bound + slverr_bound == 48)
      fail("CMD around a core reset: the sweep missed part of the window");
    clear_errors();
    check_idle("after the CMD sweep");

    note("a batch cut off half way, then points offered at once with no coefficients");
    load_coefficients(1);
    queue_batch(0, 1);
    wait_sent(2000, "batch before the reset");
    clk_wait(6000);
    pulse_resets(1, 0, $urandom_range(3), CORE_RESET_CYCLES, 0);
    first_core_cycle();
    queue_batch(1, 1);
    wait_results(4000, "points after the reset");
    check_idle("batch cut off");

    note("a result cut off part way through, then coefficients offered in the first cycle after the reset");
    load_coefficients(2);
    queue_batch(EDGE_BATCH, 1);
    wait_sink_beats(50, batch_cycles(1), "result before a core reset");
    pulse_resets(1, 0, $urandom_range(3), CORE_RESET_CYCLES, 0);

    // the memory still holds the second set, so the batch is exact only if every beat of the first set was written
    first_core_cycle();
    queue_coefficient_set(1);
    wait_sent(4 * COEF_BEATS, "coefficients after a core reset");
    if (source_first_cycle > core_rise_cycle + 10)
      fail($sformatf("coefficients after a core reset: first beat taken %0d cycles after the reset ended",
                     source_first_cycle - core_rise_cycle));
    wait_status(COEF_VALID_BIT, 1, 2000, "coefficients after a core reset");
    check_idle("result cut off");
    queue_batch(4, 1);
    wait_results(batch_cycles(1), "batch after core resets");
    clear_errors();
    check_idle("reset_core");
  endtask

  // register reset alone: streams and a running batch go on
  task automatic axil_reset_during(input int kind, input int phase);
    access_t access;
    fork
      case (kind)
        0: axil_write(REG_CTRL, 32'h0000_0100, 4'hF, 6, 0, access);
        1: axil_write(REG_CTRL, 32'h0000_0100, 4'hF, 0, 10, access);
        2: axil_read(REG_ID, 10, access);
        default: axil_write(REG_CTRL, 32'h0000_0100, 4'hF, -6, 0, access);
      endcase
      begin
        axil_wait(2);
        pulse_resets(0, 1, phase, 0, AXIL_RESET_CYCLES);
      end
    join
    if (access.ok)
      fail($sformatf("register reset during access kind %0d: the access got a response", kind));
    first_axil_read($sformatf("register reset, access kind %0d, phase %0d", kind, phase));
  endtask

  // a CMD write cut by a register reset is carried out only if both AW and W were taken
  task automatic cut_clear(input int lead, input int b_delay, input int phase, input string what);
    access_t access;
    fork
      axil_write(REG_CMD, 32'h1, 4'hF, lead, b_delay, access);
      begin
        axil_wait(4);
        pulse_resets(0, 1, phase, 0, AXIL_RESET_CYCLES);
      end
    join
    if (access.ok)
      fail($sformatf("%s: CMD cut by the register reset got a response", what));
    if (access.aw_taken >= 0 && access.w_taken >= 0) begin
      points_rejected_model = 0;
      coef_rejected_model = 0;
      points_error_model = 0;
      coef_error_model = 0;
    end
    first_axil_read(what);
    check_idle(what);
  endtask

  task automatic run_reset_axil();
    int held_job;
    power_on();
    arm_watchdog(12 * COEF_BEATS + 3 * batch_cycles(1));
    load_coefficients(1);
    set_control(1, 1);

    note("counters to keep, with an odd number of clears behind them");
    one_beat_packets(0, 3);
    wait_results(4000, "three rejected packets");
    clear_errors();
    one_beat_packets(0, 2);
    wait_results(4000, "two rejected packets");
    check_idle("before the register resets");
    for (int phase = 0; phase < 4; phase++) begin
      string what;
      what = $sformatf("register reset alone after one clear, phase %0d", phase);
      pulse_resets(0, 1, phase, 0, AXIL_RESET_CYCLES);
      first_axil_read(what);
      check_idle(what);
      set_control(1, 1);
      one_beat_packets(0, 1);
      wait_results(4000, what);
      check_idle(what);
    end

    cut_clear(8, 0, 1, "CMD cut before W");
    cut_clear(-8, 0, 2, "CMD cut before AW");
    cut_clear(0, 12, 3, "CMD cut before B");
    set_control(1, 1);
    one_beat_packets(0, 1);
    wait_results(4000, "rejected packet after the cut CMD");
    check_idle("rejected packet after the cut CMD");

    note("a batch runs and the next one's points arrive through a register reset");
    queue_batch(3, 1);
    wait_sent(4000, "first batch");
    queue_batch(4, 1);
    wait_source_beats(6, 4000, "second batch");
    pulse_resets(0, 1, 0, 0, AXIL_RESET_CYCLES);
    first_axil_read("register reset while points arrive");
    wait_sent(4000, "points during a register reset");
    held_job = jobs - 1;

    // the running batch keeps the loop length it started with
    set_control(0, 2);
    for (int k = 0; k < 16; k++)
      axil_reset_during(k / 4, k % 4);

    note("the first batch's result streams through another register reset");
    wait_sink_beats(20, batch_cycles(1), "first batch before a register reset");
    pulse_resets(0, 1, $urandom_range(3), 0, AXIL_RESET_CYCLES);
    first_axil_read("register reset while results stream");
    while (expect_queue.size() > RESULT_BEATS)
      clk_wait(8);
    clk_wait(3000);
    if (job_first_cycle[held_job] >= 0)
      fail("a queued batch started with ENABLE = 0 after a register reset");
    check_register(REG_STATUS, status_model(1, 0), OKAY, "queued batch held by ENABLE = 0");
    check_counters("after register resets");

    note("a coefficient packet behind the held batch");
    queue_coefficient_set(1);
    clk_wait(2000);
    if (source_queue.size() != COEF_BEATS)
      fail("a coefficient packet was taken while a job waited with ENABLE = 0");
    set_control(1, 1);
    wait_results(4 * COEF_BEATS + batch_cycles(1), "queued batch after ENABLE");
    if (source_first_cycle < job_first_cycle[held_job] - 64)
      fail($sformatf("coefficient packet taken at cycle %0d, before the held batch ended (results from %0d)",
                     source_first_cycle, job_first_cycle[held_job]));
    wait_status(COEF_VALID_BIT, 1, 2000, "coefficients behind the held batch");
    clk_wait(16);
    check_idle("reset_axil");
  endtask

  // both resets together, and one inside the other
  task automatic run_reset_both();
    access_t access;
    power_on();
    arm_watchdog(40 * COEF_BEATS + 3 * batch_cycles(1));
    set_control(1, 1);
    clear_errors();

    for (int k = 0; k < 8; k++) begin
      set_control(1, 3);
      one_beat_packets(0, 1);
      queue_coefficient_set(1);
      wait_source_beats($urandom_range(200, 2), 4 * COEF_BEATS, "packets before both resets");
      fork
        if (k < 4) begin
          pulse_resets(1, 1, k, CORE_RESET_CYCLES, AXIL_RESET_CYCLES);
        end else begin
          // one reset starts two clk cycles before the other, and both end together
          @(posedge axil_clk);
          #(phase_offset_ns(k));
          if (k % 2) begin
            assert_core_reset();
            #(2 * period_ps / 1000.0);
            assert_axil_reset();
            #(2 * AXIL_RESET_CYCLES * period_ps / 1000.0);
          end else begin
            assert_axil_reset();
            #(2 * period_ps / 1000.0);
            assert_core_reset();
            #(CORE_RESET_CYCLES * period_ps / 1000.0);
          end
          rst_n = 1;
          core_rise_cycle = cycle;
          axil_rst_n = 1;
        end
        axil_write(REG_CMD, 32'h1, 4'hF, 0, 4 + k, access);
      join
      first_core_cycle();
      one_beat_packets(0, 1);
      first_axil_read($sformatf("both resets, case %0d", k));
      check_register(REG_STATUS, status_model(0, 0) | 32'h0000_0104, OKAY, $sformatf("both resets, case %0d", k));
      set_control(1, 1);
      wait_results(4000, "packet after both resets");
      check_idle($sformatf("both resets, case %0d", k));
    end

    note("a batch cut off by both resets, then run again");
    load_coefficients(1);
    set_control(1, 1);
    queue_batch(5, 1);
    wait_sent(2000, "batch before both resets");
    clk_wait(4000);
    pulse_resets(1, 1, $urandom_range(3), CORE_RESET_CYCLES, AXIL_RESET_CYCLES);
    first_axil_read("both resets during a batch");
    axil_wait(8);
    check_idle("both resets during a batch");
    load_coefficients(1);
    set_control(1, 1);
    queue_batch(5, 1);
    wait_results(batch_cycles(1), "batch after both resets");
    one_beat_packets(0, 2);
    wait_results(4000, "rejected packets after both resets");
    check_idle("before a clear after both resets");
    clear_errors();
    check_idle("reset_both");
  endtask

  initial begin : main
    int seed;
    errors = 0;
    checks_on = 0;
    watchdog_cycles = 0;
    core_epoch = 0;
    axil_epoch = 0;
    source_epoch = 0;
    source_gap_pct = 0;
    source_holding = 0;
    source_in_packet = 0;
    source_hold_cycles = 0;
    source_reset_cycles = 0;
    source_beats = 0;
    source_first_cycle = -1;
    source_first_user = 0;
    sink_ready_pct = 100;
    sink_stall = 0;
    sink_beats = 0;
    core_quiet_edges = 0;
    axil_quiet_edges = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    next_request = 0;
    next_host_op = 0;
    scramble_user = 0;
    points_length = POINTS_BEATS;
    axil_hold_cycles = 0;
    axil_timeout = 64;
    axil_jitter = 1;
    traffic_on = 0;
    traffic_running = 0;
    jobs = 0;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    lanes = 6;
    config_value = 0;
    ctrl_model = CTRL_RESET;
    clear_core_model();
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 10;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    load_vectors();
    arm_watchdog(20_000);
    case (test_name)
      "workload": run_workload();
      "full_loop": run_full_loop();
      "reload": run_reload();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "bad_packets": run_bad_packets();
      "crossing": run_crossing();
      "reset_core": run_reset_core();
      "reset_axil": run_reset_axil();
      "reset_both": run_reset_both();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
