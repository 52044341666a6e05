`timescale 1ns / 1ps

module smoke_tb;

  localparam COEF_BEATS = 2448;
  localparam POINTS_BEATS = 48;
  localparam RESULT_BEATS = 144;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [15:0] scan_out;

  mle dut (
    .clk(clk), .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast), .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .axil_clk(axil_clk), .axil_rst_n(axil_rst_n),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(s_axil_wstrb), .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready), .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready), .s_axil_araddr(s_axil_araddr), .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready), .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // clk rises every 1 ns, and axil_clk toggles in the same time step as every clk rise
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ($test$plusargs("progress") && cycle % 10000 == 0) begin
      $display("cycle %0d: tready %b, %0d beats received, engine idle %b", cycle, s_axis_tready, received,
               dut.engine_idle);
    end
  end

  logic [127:0] coef [0:COEF_BEATS-1];
  logic [127:0] points [0:8*POINTS_BEATS-1];
  logic [127:0] expected [0:8*RESULT_BEATS-1];

  int loop_len;
  int batches;
  int errors = 0;
  int received = 0;
  longint first_beat [0:7];
  longint last_beat [0:7];
  longint points_sent [0:7];

  // handshakes are sampled at the falling edge, half a cycle before the rising edge that completes them
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    logic aw_done;
    logic w_done;
    logic b_done;
    @(negedge axil_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    b_done = 1'b0;
    while (!b_done) begin
      aw_done = s_axil_awvalid && s_axil_awready;
      w_done = s_axil_wvalid && s_axil_wready;
      b_done = s_axil_bvalid && s_axil_bready;
      @(negedge axil_clk);
      if (aw_done) s_axil_awvalid = 1'b0;
      if (w_done) s_axil_wvalid = 1'b0;
    end
    s_axil_bready = 1'b0;
    if (s_axil_bresp != 2'b00) begin
      $display("register write at %h refused", address);
      errors++;
    end
  endtask

  task automatic send_beat(input logic [127:0] data, input logic user, input logic last);
    logic done;
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    done = 1'b0;
    while (!done) begin
      done = s_axis_tready;
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
  endtask

  // output check
  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (received < batches * RESULT_BEATS) begin
        if (received % RESULT_BEATS == 0) first_beat[received / RESULT_BEATS] = cycle;
        if (received % RESULT_BEATS == RESULT_BEATS - 1) last_beat[received / RESULT_BEATS] = cycle;
        if (m_axis_tdata !== expected[received]) begin
          if (errors < 10) $display("beat %0d: got %h expected %h", received, m_axis_tdata, expected[received]);
          errors++;
        end
        if (m_axis_tlast !== (received % 36 == 35)) begin
          if (errors < 10) $display("beat %0d: tlast %b", received, m_axis_tlast);
          errors++;
        end
      end else begin
        $display("unexpected extra beat");
        errors++;
      end
      received++;
    end
  end

  initial begin
    string expected_file;
    if (!$value$plusargs("loop_len=%d", loop_len)) loop_len = 1;
    if (!$value$plusargs("batches=%d", batches)) batches = 1;
    expected_file = $sformatf("tests/cases/expected_L%0d.hex", loop_len);
    $readmemh("tests/cases/coef.hex", coef);
    $readmemh("tests/cases/points.hex", points);
    $readmemh(expected_file, expected);

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    for (int i = 0; i < COEF_BEATS; i++) send_beat(coef[i], i == 0, i == COEF_BEATS - 1);
    axil_write(12'h008, {18'd0, loop_len[5:0], 7'd0, 1'b1});

    for (int b = 0; b < batches; b++) begin
      for (int i = 0; i < POINTS_BEATS; i++) send_beat(points[b * POINTS_BEATS + i], 1'b0, i == POINTS_BEATS - 1);
      points_sent[b] = cycle;
    end

    fork
      wait (received == batches * RESULT_BEATS);
      begin
        repeat (200000 * batches * loop_len) @(posedge clk);
        $display("time-out with %0d of %0d beats", received, batches * RESULT_BEATS);
        errors++;
      end
    join_any
    repeat (100) @(posedge clk);

    for (int b = 0; b < batches; b++) begin
      $display("batch %0d: points sent at %0d, first result beat at %0d, last at %0d", b, points_sent[b],
               first_beat[b], last_beat[b]);
    end
    for (int b = 1; b < batches; b++) begin
      $display("FIGURE batch_interval_%0d %0d (%0d per step)", b, first_beat[b] - first_beat[b-1],
               (first_beat[b] - first_beat[b-1]) / loop_len);
    end
    if (errors == 0) $display("smoke L=%0d x%0d: 1 passed, 0 failed", loop_len, batches);
    else $display("smoke L=%0d x%0d: 0 passed, 1 failed (%0d errors)", loop_len, batches, errors);
    $finish;
  end

endmodule
