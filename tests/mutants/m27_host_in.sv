module m27_host_in (
  input wire         clk,
  input wire         core_reset_n,

  input wire [127:0] s_axis_tdata,
  input wire         s_axis_tvalid,
  input wire         s_axis_tlast,
  input wire         s_axis_tuser,

  input wire         host_slot,
  input wire         token_ready,
  input wire         points_release,
  input wire         engine_idle
);

  // reset distribution and port enable, as in mle
  reg rst_west_q;

  always @(posedge clk)
    rst_west_q <= core_reset_n;

  wire port_enable = core_reset_n & rst_west_q;

  // unit outputs, unmutated and mutated
  wire         original_s_axis_tready;
  wire         mutated_s_axis_tready;
  wire         original_host_write;
  wire         mutated_host_write;
  wire [7:0]   original_host_addr;
  wire [7:0]   mutated_host_addr;
  wire [383:0] original_host_data;
  wire [383:0] mutated_host_data;
  wire         original_coef_write;
  wire         mutated_coef_write;
  wire [1:0]   original_coef_bank;
  wire [1:0]   mutated_coef_bank;
  wire [7:0]   original_coef_addr;
  wire [7:0]   mutated_coef_addr;
  wire [383:0] original_coef_data;
  wire [383:0] mutated_coef_data;
  wire         original_token_valid;
  wire         mutated_token_valid;
  wire         original_token_reject;
  wire         mutated_token_reject;
  wire         original_coef_valid;
  wire         mutated_coef_valid;
  wire         original_points_rejected;
  wire         mutated_points_rejected;
  wire         original_coef_rejected;
  wire         mutated_coef_rejected;

  mle_host_in u_design (
    .clk             (clk),
    .rst_n           (rst_west_q),
    .port_enable     (port_enable),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (original_s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .host_slot       (host_slot),
    .host_write      (original_host_write),
    .host_addr       (original_host_addr),
    .host_data       (original_host_data),
    .coef_write      (original_coef_write),
    .coef_bank       (original_coef_bank),
    .coef_addr       (original_coef_addr),
    .coef_data       (original_coef_data),
    .token_valid     (original_token_valid),
    .token_reject    (original_token_reject),
    .token_ready     (token_ready),
    .points_release  (points_release),
    .engine_idle     (engine_idle),
    .coef_valid      (original_coef_valid),
    .points_rejected (original_points_rejected),
    .coef_rejected   (original_coef_rejected)
  );

  mut_mle_host_in u_mutant (
    .clk             (clk),
    .rst_n           (rst_west_q),
    .port_enable     (port_enable),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (mutated_s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .host_slot       (host_slot),
    .host_write      (mutated_host_write),
    .host_addr       (mutated_host_addr),
    .host_data       (mutated_host_data),
    .coef_write      (mutated_coef_write),
    .coef_bank       (mutated_coef_bank),
    .coef_addr       (mutated_coef_addr),
    .coef_data       (mutated_coef_data),
    .token_valid     (mutated_token_valid),
    .token_reject    (mutated_token_reject),
    .token_ready     (token_ready),
    .points_release  (points_release),
    .engine_idle     (engine_idle),
    .coef_valid      (mutated_coef_valid),
    .points_rejected (mutated_points_rejected),
    .coef_rejected   (mutated_coef_rejected)
  );

  // the core reset is asserted in the first cycle
  reg started_q = 1'b0;

  always @(posedge clk)
    started_q <= 1'b1;

  always @(*)
    if (!started_q)
      assume (!core_reset_n);

`ifdef HOLD_RULE
  // a beat offered and not taken is held while the port is open
  reg         offered_q = 1'b0;
  reg [129:0] beat_q;

  always @(posedge clk) begin
    offered_q <= s_axis_tvalid & ~original_s_axis_tready;
    beat_q <= {s_axis_tdata, s_axis_tlast, s_axis_tuser};
  end

  always @(*)
    if (offered_q && port_enable)
      assume (s_axis_tvalid && {s_axis_tdata, s_axis_tlast, s_axis_tuser} == beat_q);
`endif

  always @(*) begin
    assert (original_s_axis_tready == mutated_s_axis_tready);
    assert (original_host_write == mutated_host_write);
    assert (original_host_addr == mutated_host_addr);
    assert (original_host_data == mutated_host_data);
    assert (original_coef_write == mutated_coef_write);
    assert (original_coef_bank == mutated_coef_bank);
    assert (original_coef_addr == mutated_coef_addr);
    assert (original_coef_data == mutated_coef_data);
    assert (original_token_valid == mutated_token_valid);
    assert (original_token_reject == mutated_token_reject);
    assert (original_coef_valid == mutated_coef_valid);
    assert (original_points_rejected == mutated_points_rejected);
    assert (original_coef_rejected == mutated_coef_rejected);
  end

endmodule
