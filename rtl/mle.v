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
  // scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [15:0]  scan_out
);

`include "mle_params.vh"

  localparam GROUPS = LANES / 3;
  localparam S1 = 1;

  generate
    if (LANES != 3 && LANES != 6 && LANES != 9) begin : g_lanes_check
      $error("LANES must be 3, 6 or 9");
    end
  endgenerate

  // resets: one synchronizer a domain, then a distribution register for each region
  wire core_reset_sync;
  wire axil_reset_sync;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_sync)
  );

  reset_sync u_axil_reset_sync (
    .clk       (axil_clk),
    .rst_n_in  (axil_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axil_reset_sync)
  );

  (* keep = "true" *) reg rst_west_q;
  (* keep = "true" *) reg rst_east_q;
  (* keep = "true" *) reg rst_field_q;
  (* keep = "true" *) reg rst_south_q;
  (* keep = "true" *) reg rst_axil_q;

  always @(posedge clk) begin
    rst_west_q <= core_reset_sync;
    rst_east_q <= core_reset_sync;
    rst_field_q <= core_reset_sync;
    rst_south_q <= core_reset_sync;
  end

  always @(posedge axil_clk) begin
    rst_axil_q <= axil_reset_sync;
  end

  // ports drop with the synchronizer and rise only after the logic behind them left reset
  wire west_enable = core_reset_sync & rst_west_q;
  wire east_enable = core_reset_sync & rst_east_q;
  wire axil_enable = axil_reset_sync & rst_axil_q;

  // input unit
  wire         host_slot;
  wire         host_write;
  wire [7:0]   host_write_addr;
  wire [383:0] host_data;
  wire         coef_write;
  wire [1:0]   coef_bank;
  wire [7:0]   coef_addr;
  wire [383:0] coef_data;
  wire         token_valid;
  wire         token_reject;
  wire         token_ready;
  wire         points_release;
  wire         engine_idle;
  wire         coef_valid;
  wire         points_rejected;
  wire         coef_rejected;

  mle_host_in u_host_in (
    .clk             (clk),
    .rst_n           (rst_west_q),
    .port_enable     (west_enable),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .host_slot       (host_slot),
    .host_write      (host_write),
    .host_addr       (host_write_addr),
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

  // output unit
  wire         job_valid;
  wire         job_zero;
  wire         job_ready;
  wire         host_read;
  wire [7:0]   host_read_addr;
  wire         output_busy;
  wire [6*384-1:0] bank_rdata;

  mle_host_out u_host_out (
    .clk           (clk),
    .rst_n         (rst_east_q),
    .port_enable   (east_enable),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .job_valid     (job_valid),
    .job_zero      (job_zero),
    .job_ready     (job_ready),
    .host_slot     (host_slot),
    .host_read     (host_read),
    .host_addr     (host_read_addr),
    .s1_rdata      (bank_rdata[S1*384 +: 384]),
    .output_busy   (output_busy)
  );

  // registers and status
  wire        batch_done;
  wire        clear_toggle;
  wire        core_reset;
  wire        status_coef_valid;
  wire        status_busy;
  wire        status_output_busy;
  wire        points_error;
  wire        coef_error;
  wire [31:0] points_rejected_count;
  wire [31:0] coef_rejected_count;
  wire [31:0] batches_done_count;
  wire        enable;
  wire [5:0]  loop_len;

  mle_status u_status (
    .clk                   (clk),
    .rst_n                 (rst_south_q),
    .points_rejected       (points_rejected),
    .coef_rejected         (coef_rejected),
    .batch_done            (batch_done),
    .clear_toggle          (clear_toggle),
    .coef_valid            (coef_valid),
    .engine_idle           (engine_idle),
    .token_valid           (token_valid),
    .output_busy           (output_busy),
    .core_reset            (core_reset),
    .status_coef_valid     (status_coef_valid),
    .status_busy           (status_busy),
    .status_output_busy    (status_output_busy),
    .points_error          (points_error),
    .coef_error            (coef_error),
    .points_rejected_count (points_rejected_count),
    .coef_rejected_count   (coef_rejected_count),
    .batches_done_count    (batches_done_count)
  );

  mle_csr #(
    .LANES        (LANES),
    .READ_LATENCY (READ_LATENCY)
  ) u_csr (
    .axil_clk              (axil_clk),
    .axil_rst_n            (rst_axil_q),
    .port_enable           (axil_enable),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .core_reset            (core_reset),
    .coef_valid            (status_coef_valid),
    .busy                  (status_busy),
    .output_busy           (status_output_busy),
    .points_error          (points_error),
    .coef_error            (coef_error),
    .points_rejected_count (points_rejected_count),
    .coef_rejected_count   (coef_rejected_count),
    .batches_done_count    (batches_done_count),
    .enable                (enable),
    .loop_len              (loop_len),
    .clear_toggle          (clear_toggle)
  );

  // sequencer
  wire [5:0]              bank_valid;
  wire [5:0]              bank_write;
  wire [47:0]             bank_addr;
  wire [LANES+3:0]        capture;
  wire [3*LANES+11:0]     capture_bank;
  wire [LANES-1:0]        capture_b;
  wire [2*(LANES+4)-1:0]  write_select;
  wire [LANES-1:0]        lane_start;
  wire [1:0]              adder_go;
  wire [3:0]              adder_op;
  wire [LANES-1:0]        lane_load_a;
  wire [LANES-1:0]        lane_load_b;
  wire [1:0]              adder_load_a;
  wire [1:0]              adder_load_b;

  mle_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_south_q),
    .enable         (enable),
    .loop_len       (loop_len),
    .token_valid    (token_valid),
    .token_reject   (token_reject),
    .token_ready    (token_ready),
    .points_release (points_release),
    .job_valid      (job_valid),
    .job_zero       (job_zero),
    .job_ready      (job_ready),
    .batch_done     (batch_done),
    .engine_idle    (engine_idle),
    .host_slot      (host_slot),
    .bank_valid     (bank_valid),
    .bank_write     (bank_write),
    .bank_addr      (bank_addr),
    .capture        (capture),
    .capture_bank   (capture_bank),
    .capture_b      (capture_b),
    .write_select   (write_select),
    .lane_start     (lane_start),
    .adder_go       (adder_go),
    .adder_op       (adder_op),
    .lane_load_a    (lane_load_a),
    .lane_load_b    (lane_load_b),
    .adder_load_a   (adder_load_a),
    .adder_load_b   (adder_load_b)
  );

  // banks: S0 and S1 scratch, C0 to C3 coefficients
  wire [5:0]       bank_host_valid;
  wire [5:0]       bank_host_write;
  wire [47:0]      bank_host_addr;
  wire [2*384-1:0] write_data;

  assign bank_host_valid = {coef_write & (coef_bank == 2'd3), coef_write & (coef_bank == 2'd2),
                            coef_write & (coef_bank == 2'd1), coef_write & (coef_bank == 2'd0),
                            host_read & host_slot, host_write & host_slot};
  assign bank_host_write = 6'b111101;
  assign bank_host_addr = {coef_addr, coef_addr, coef_addr, coef_addr, host_read_addr, host_write_addr};

  genvar b;
  generate
    for (b = 0; b < 6; b = b + 1) begin : g_bank
      wire [383:0] wdata;

      if (b < 2) begin : g_scratch
        assign wdata = write_data[384*b +: 384];
      end else begin : g_coefficient
        assign wdata = coef_data;
      end

      mle_bank u_bank (
        .clk        (clk),
        .rst_n      (rst_field_q),
        .scan_en    (scan_en),
        .core_valid (bank_valid[b]),
        .core_write (bank_write[b]),
        .core_addr  (bank_addr[8*b +: 8]),
        .host_valid (bank_host_valid[b]),
        .host_write (bank_host_write[b]),
        .host_addr  (bank_host_addr[8*b +: 8]),
        .wdata      (wdata),
        .rdata      (bank_rdata[384*b +: 384])
      );
    end
  endgenerate

  // crossbar and write-back
  wire [LANES*384-1:0] lane_operand;
  wire [LANES*384-1:0] lane_result;
  wire [2*384-1:0]     adder_operand_a;
  wire [2*384-1:0]     adder_operand_b;
  wire [2*384-1:0]     adder_result;

  mle_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk             (clk),
    .rst_n           (rst_field_q),
    .scan_en         (scan_en),
    .bank_rdata      (bank_rdata),
    .capture         (capture),
    .capture_bank    (capture_bank),
    .capture_b       (capture_b),
    .lane_operand    (lane_operand),
    .lane_load_a     (lane_load_a),
    .lane_load_b     (lane_load_b),
    .adder_operand_a (adder_operand_a),
    .adder_operand_b (adder_operand_b),
    .adder_load_a    (adder_load_a),
    .adder_load_b    (adder_load_b),
    .write_select    (write_select),
    .lane_result     (lane_result),
    .adder_result    (adder_result),
    .host_data       (host_data),
    .write_data      (write_data)
  );

  // lanes, in groups of three
  // the table times every result, so the units' done and valid flags are not read
  // verilator lint_off UNUSEDSIGNAL
  wire [LANES-1:0] lane_done;
  wire [1:0]       adder_valid;
  // verilator lint_on UNUSEDSIGNAL

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      mle_fp2_group u_group (
        .clk     (clk),
        .rst_n   (rst_field_q),
        .scan_en (scan_en),
        .operand (lane_operand[1152*g +: 1152]),
        .load_a  (lane_load_a[3*g +: 3]),
        .load_b  (lane_load_b[3*g +: 3]),
        .start   (lane_start[3*g +: 3]),
        .result  (lane_result[1152*g +: 1152]),
        .done    (lane_done[3*g +: 3])
      );
    end
  endgenerate

  // add/subtract units
  genvar a;
  generate
    for (a = 0; a < 2; a = a + 1) begin : g_adder
      mle_addsub u_addsub (
        .clk       (clk),
        .rst_n     (rst_field_q),
        .scan_en   (scan_en),
        .operand_a (adder_operand_a[384*a +: 384]),
        .operand_b (adder_operand_b[384*a +: 384]),
        .load_a    (adder_load_a[a]),
        .load_b    (adder_load_b[a]),
        .go        (adder_go[a]),
        .op        (adder_op[2*a +: 2]),
        .result    (adder_result[384*a +: 384]),
        .valid     (adder_valid[a])
      );
    end
  endgenerate

  assign scan_out = 16'b0;

endmodule
