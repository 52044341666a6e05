module mle #(
  parameter LANES = 3
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [127:0] s_axis_tdata,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tuser,

  output wire [127:0] m_axis_tdata,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,
  output wire         m_axis_tlast,

  input  wire         axil_clk,
  input  wire         axil_rst_n,
  input  wire [11:0]  s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output wire [1:0]   s_axil_bresp,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [11:0]  s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // mutated copy, outputs only
  wire         mutant_s_axis_tready;
  wire [127:0] mutant_m_axis_tdata;
  wire         mutant_m_axis_tvalid;
  wire         mutant_m_axis_tlast;
  wire         mutant_s_axil_awready;
  wire         mutant_s_axil_wready;
  wire [1:0]   mutant_s_axil_bresp;
  wire         mutant_s_axil_bvalid;
  wire         mutant_s_axil_arready;
  wire [31:0]  mutant_s_axil_rdata;
  wire [1:0]   mutant_s_axil_rresp;
  wire         mutant_s_axil_rvalid;
  wire [15:0]  mutant_scan_out;

  // the testbench sees the unmutated design only
  ref_mle #(
    .LANES (LANES)
  ) u_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  mut_mle #(
    .LANES (LANES)
  ) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (mutant_s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (mutant_m_axis_tdata),
    .m_axis_tvalid  (mutant_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (mutant_m_axis_tlast),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (mutant_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (mutant_s_axil_wready),
    .s_axil_bresp   (mutant_s_axil_bresp),
    .s_axil_bvalid  (mutant_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (mutant_s_axil_arready),
    .s_axil_rdata   (mutant_s_axil_rdata),
    .s_axil_rresp   (mutant_s_axil_rresp),
    .s_axil_rvalid  (mutant_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (mutant_scan_out)
  );

  // comparison
  // Inputs change only at the edges of clk and at its quarter points, where the testbench places
  // asynchronous reset edges, so the five samples are placed between them: at 1/8, 3/8, 5/8, 7/8
  // and 15/16 of the period after the rising edge.
  localparam int SAMPLES = 5;
  localparam int MAX_REPORTS = 20;

  real period_ns;
  realtime sample_gap [SAMPLES];
  longint cycles;
  longint samples;
  longint mismatches;
  longint first_mismatch_cycle;
  bit core_reset_seen;
  bit axil_reset_seen;

  initial begin
    real fractions [SAMPLES] = '{0.125, 0.375, 0.625, 0.875, 0.9375};
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    for (int k = 0; k < SAMPLES; k++)
      sample_gap[k] = (fractions[k] - (k == 0 ? 0.0 : fractions[k - 1])) * period_ns;
    cycles = 0;
    samples = 0;
    mismatches = 0;
    first_mismatch_cycle = -1;
    core_reset_seen = 0;
    axil_reset_seen = 0;
  end

  always @(negedge rst_n)
    core_reset_seen = 1;

  always @(negedge axil_rst_n)
    axil_reset_seen = 1;

  function automatic void differ(input int sample, input string name, input logic [127:0] original,
                                 input logic [127:0] mutated);
    if (original === mutated)
      return;
    mismatches++;
    if (first_mismatch_cycle < 0)
      first_mismatch_cycle = cycles;
    if (mismatches <= MAX_REPORTS)
      $display("MISMATCH at cycle %0d, sample %0d (%0t): %s is %0h in the design and %0h in the mutant", cycles,
               sample, $realtime, name, original, mutated);
  endfunction

  // the power-up state is arbitrary, so the comparison starts once both resets have been asserted
  task automatic compare(input int sample);
    if (!(core_reset_seen && axil_reset_seen))
      return;
    samples++;
    differ(sample, "s_axis_tready", 128'(s_axis_tready), 128'(mutant_s_axis_tready));
    differ(sample, "m_axis_tdata", m_axis_tdata, mutant_m_axis_tdata);
    differ(sample, "m_axis_tvalid", 128'(m_axis_tvalid), 128'(mutant_m_axis_tvalid));
    differ(sample, "m_axis_tlast", 128'(m_axis_tlast), 128'(mutant_m_axis_tlast));
    differ(sample, "s_axil_awready", 128'(s_axil_awready), 128'(mutant_s_axil_awready));
    differ(sample, "s_axil_wready", 128'(s_axil_wready), 128'(mutant_s_axil_wready));
    differ(sample, "s_axil_bresp", 128'(s_axil_bresp), 128'(mutant_s_axil_bresp));
    differ(sample, "s_axil_bvalid", 128'(s_axil_bvalid), 128'(mutant_s_axil_bvalid));
    differ(sample, "s_axil_arready", 128'(s_axil_arready), 128'(mutant_s_axil_arready));
    differ(sample, "s_axil_rdata", 128'(s_axil_rdata), 128'(mutant_s_axil_rdata));
    differ(sample, "s_axil_rresp", 128'(s_axil_rresp), 128'(mutant_s_axil_rresp));
    differ(sample, "s_axil_rvalid", 128'(s_axil_rvalid), 128'(mutant_s_axil_rvalid));
    differ(sample, "scan_out", 128'(scan_out), 128'(mutant_scan_out));
  endtask

  always @(posedge clk) begin
    cycles++;
    for (int k = 0; k < SAMPLES; k++) begin
      #(sample_gap[k]);
      compare(k);
    end
  end

  final begin
    $display("COMPARE %0d clk cycles, %0d samples of 13 outputs, %0d mismatches", cycles, samples, mismatches);
    if (samples == 0)
      $display("COMPARE FAIL: nothing compared");
    else if (mismatches != 0)
      $display("COMPARE FAIL: first mismatch at cycle %0d", first_mismatch_cycle);
    else
      $display("COMPARE PASS");
  end

endmodule
