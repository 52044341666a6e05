`timescale 1ns/1ps

module tb_csr;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CONFIG = 12'h004;
  localparam [11:0] ADDR_CTRL = 12'h008;
  localparam [11:0] ADDR_CMD = 12'h00C;
  localparam [11:0] ADDR_STATUS = 12'h010;
  localparam [11:0] ADDR_POINTS_REJECTED = 12'h014;
  localparam [11:0] ADDR_COEF_REJECTED = 12'h018;
  localparam [11:0] ADDR_BATCHES_DONE = 12'h01C;

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  // axil_clk rises with every second rising edge of clk
  reg clk;
  reg axil_clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    axil_clk = 1'b0;
    #5;
    axil_clk = 1'b1;
    forever #10 axil_clk = ~axil_clk;
  end

  // resets as the top builds them
  reg  rst_n;
  reg  axil_rst_n;
  wire core_sync_n;
  wire axil_sync_n;
  reg  core_dist_n;
  reg  axil_dist_n;
  wire axil_port_enable = axil_sync_n & axil_dist_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_sync_n)
  );

  reset_sync u_axil_reset_sync (
    .clk       (axil_clk),
    .rst_n_in  (axil_rst_n),
    .test_mode (1'b0),
    .rst_n_out (axil_sync_n)
  );

  always @(posedge clk) begin
    core_dist_n <= core_sync_n;
  end

  always @(posedge axil_clk) begin
    axil_dist_n <= axil_sync_n;
  end

  reg  [11:0] awaddr;
  reg         awvalid;
  wire        awready;
  reg  [31:0] wdata;
  reg  [3:0]  wstrb;
  reg         wvalid;
  wire        wready;
  wire [1:0]  bresp;
  wire        bvalid;
  reg         bready;
  reg  [11:0] araddr;
  reg         arvalid;
  wire        arready;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        rvalid;
  reg         rready;

  reg         points_rejected;
  reg         coef_rejected;
  reg         batch_done;
  reg         coef_valid;
  reg         engine_idle;
  reg         token_valid;
  reg         output_busy;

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
    .rst_n                 (core_dist_n),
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

  mle_csr u_csr (
    .axil_clk              (axil_clk),
    .axil_rst_n            (axil_dist_n),
    .port_enable           (axil_port_enable),
    .s_axil_awaddr         (awaddr),
    .s_axil_awvalid        (awvalid),
    .s_axil_awready        (awready),
    .s_axil_wdata          (wdata),
    .s_axil_wstrb          (wstrb),
    .s_axil_wvalid         (wvalid),
    .s_axil_wready         (wready),
    .s_axil_bresp          (bresp),
    .s_axil_bvalid         (bvalid),
    .s_axil_bready         (bready),
    .s_axil_araddr         (araddr),
    .s_axil_arvalid        (arvalid),
    .s_axil_arready        (arready),
    .s_axil_rdata          (rdata),
    .s_axil_rresp          (rresp),
    .s_axil_rvalid         (rvalid),
    .s_axil_rready         (rready),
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

  // no handshake while the port is disabled
  int monitor_errors;

  always @(posedge axil_clk) begin
    if (!axil_port_enable && (awready || wready || arready || bvalid || rvalid)) begin
      monitor_errors <= monitor_errors + 1;
      $display("FAIL at %0t: AXI4-Lite ready or valid while the port is disabled", $time);
    end
    if (axil_dist_n && $isunknown({awready, wready, arready, bvalid, bresp, rvalid, rresp, enable, loop_len, clear_toggle})) begin
      monitor_errors <= monitor_errors + 1;
      $display("FAIL at %0t: unknown control output after axil reset", $time);
    end
    if (core_dist_n && $isunknown({core_reset, status_coef_valid, status_busy, status_output_busy, points_error, coef_error, points_rejected_count, coef_rejected_count, batches_done_count})) begin
      monitor_errors <= monitor_errors + 1;
      $display("FAIL at %0t: unknown status after core reset", $time);
    end
  end

  // master: inputs change at falling edges of axil_clk; ready and valid are
  // constant between rising edges, so a handshake seen at a falling edge
  // completes at the next rising edge
  task automatic axil_step();
    @(negedge axil_clk);
  endtask

  task automatic send_aw(input [11:0] addr, input int delay);
    repeat (delay) axil_step();
    awaddr = addr;
    awvalid = 1'b1;
    while (!awready) axil_step();
    axil_step();
    awvalid = 1'b0;
  endtask

  task automatic send_w(input [31:0] data, input [3:0] strb, input int delay);
    repeat (delay) axil_step();
    wdata = data;
    wstrb = strb;
    wvalid = 1'b1;
    while (!wready) axil_step();
    axil_step();
    wvalid = 1'b0;
  endtask

  task automatic axil_write(input [11:0] addr, input [31:0] data, input [3:0] strb, input [1:0] expected, input string what);
    int aw_delay = $urandom_range(0, 2);
    int w_delay = $urandom_range(0, 2);
    logic [1:0] resp;
    axil_step();
    fork
      send_aw(addr, aw_delay);
      send_w(data, strb, w_delay);
    join
    bready = 1'b1;
    while (!bvalid) axil_step();
    resp = bresp;
    axil_step();
    bready = 1'b0;
    check(resp == expected, $sformatf("%s: write response %0d", what, resp));
  endtask

  task automatic axil_read(input [11:0] addr, input [31:0] expected_data, input [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axil_step();
    araddr = addr;
    arvalid = 1'b1;
    while (!arready) axil_step();
    axil_step();
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid) axil_step();
    data = rdata;
    resp = rresp;
    axil_step();
    rready = 1'b0;
    check(resp == expected && data == expected_data, $sformatf("%s: read %08x response %0d", what, data, resp));
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_events(input int points, input int coef, input int batches);
    int cycles = points;
    if (coef > cycles) begin
      cycles = coef;
    end
    if (batches > cycles) begin
      cycles = batches;
    end
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      points_rejected = i < points;
      coef_rejected = i < coef;
      batch_done = i < batches;
    end
    @(negedge clk);
    points_rejected = 1'b0;
    coef_rejected = 1'b0;
    batch_done = 1'b0;
    clk_cycles(4);
  endtask

  task automatic read_counts(input [31:0] points, input [31:0] coef, input [31:0] batches, input string what);
    axil_read(ADDR_POINTS_REJECTED, points, OKAY, {what, " POINTS_REJECTED"});
    axil_read(ADDR_COEF_REJECTED, coef, OKAY, {what, " COEF_REJECTED"});
    axil_read(ADDR_BATCHES_DONE, batches, OKAY, {what, " BATCHES_DONE"});
  endtask

  initial begin
    logic [31:0] old_ctrl;

    monitor_errors = 0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = 12'd0;
    araddr = 12'd0;
    wdata = 32'd0;
    wstrb = 4'd0;
    points_rejected = 1'b0;
    coef_rejected = 1'b0;
    batch_done = 1'b0;
    coef_valid = 1'b0;
    engine_idle = 1'b1;
    token_valid = 1'b0;
    output_busy = 1'b0;

    // both resets at their minimum lengths
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8) @(posedge axil_clk);
    #1;
    axil_rst_n = 1'b1;
    rst_n = 1'b1;
    check(clear_toggle == 1'b0, "toggle after power-up reset");
    repeat (4) @(posedge axil_clk);

    // identification and reset values
    axil_read(ADDR_ID, 32'h4D4C4531, OKAY, "ID");
    axil_read(ADDR_CONFIG, 32'h00000043, OKAY, "CONFIG");
    axil_read(ADDR_CTRL, 32'h00003F00, OKAY, "CTRL after reset");
    axil_read(ADDR_CMD, 32'd0, OKAY, "CMD");
    axil_read(ADDR_STATUS, 32'd0, OKAY, "STATUS after reset");
    read_counts(0, 0, 0, "after reset");
    check(!enable && loop_len == 6'd63, "control outputs after reset");

    // unmapped and unaligned reads
    axil_read(12'h020, 32'd0, SLVERR, "read 0x020");
    axil_read(12'h800, 32'd0, SLVERR, "read 0x800");
    axil_read(12'hFFC, 32'd0, SLVERR, "read 0xFFC");
    axil_read(12'h002, 32'd0, SLVERR, "read 0x002");

    // control register
    axil_write(ADDR_CTRL, 32'h00000501, 4'b0011, OKAY, "CTRL enable, 5 steps");
    axil_read(ADDR_CTRL, 32'h00000501, OKAY, "CTRL");
    check(enable && loop_len == 6'd5, "control outputs");
    axil_write(ADDR_CTRL, 32'h00000000, 4'b0011, SLVERR, "CTRL with LOOP_LEN 0");
    axil_read(ADDR_CTRL, 32'h00000501, OKAY, "CTRL kept after refusal");
    axil_write(ADDR_CTRL, 32'hFFFF0000, 4'b0001, OKAY, "CTRL byte 0 only");
    axil_read(ADDR_CTRL, 32'h00000500, OKAY, "CTRL after byte 0");
    axil_write(ADDR_CTRL, 32'hFFFFFF01, 4'b0010, OKAY, "CTRL byte 1 only");
    axil_read(ADDR_CTRL, 32'h00003F00, OKAY, "CTRL after byte 1");
    axil_write(ADDR_CTRL, 32'h00000201, 4'b1100, OKAY, "CTRL upper bytes");
    axil_read(ADDR_CTRL, 32'h00003F00, OKAY, "CTRL after upper bytes");
    axil_write(ADDR_CTRL, 32'h00000701, 4'b1111, OKAY, "CTRL 7 steps");

    // writes to read-only and unmapped addresses
    axil_write(ADDR_ID, 32'hFFFFFFFF, 4'b1111, SLVERR, "write ID");
    axil_write(ADDR_CONFIG, 32'hFFFFFFFF, 4'b1111, SLVERR, "write CONFIG");
    axil_write(ADDR_STATUS, 32'hFFFFFFFF, 4'b1111, SLVERR, "write STATUS");
    axil_write(ADDR_POINTS_REJECTED, 32'hFFFFFFFF, 4'b1111, SLVERR, "write POINTS_REJECTED");
    axil_write(ADDR_COEF_REJECTED, 32'hFFFFFFFF, 4'b1111, SLVERR, "write COEF_REJECTED");
    axil_write(ADDR_BATCHES_DONE, 32'hFFFFFFFF, 4'b1111, SLVERR, "write BATCHES_DONE");
    axil_write(12'h024, 32'hFFFFFFFF, 4'b1111, SLVERR, "write 0x024");
    axil_write(12'h00A, 32'hFFFFFFFF, 4'b1111, SLVERR, "write 0x00A");
    axil_read(ADDR_CTRL, 32'h00000701, OKAY, "CTRL after refused writes");
    read_counts(0, 0, 0, "after refused writes");

    // status levels
    coef_valid = 1'b1;
    clk_cycles(4);
    axil_read(ADDR_STATUS, 32'h00000002, OKAY, "STATUS coef_valid");
    engine_idle = 1'b0;
    clk_cycles(4);
    axil_read(ADDR_STATUS, 32'h00000006, OKAY, "STATUS busy");
    engine_idle = 1'b1;
    token_valid = 1'b1;
    output_busy = 1'b1;
    clk_cycles(4);
    axil_read(ADDR_STATUS, 32'h0000000E, OKAY, "STATUS queued and output busy");
    coef_valid = 1'b0;
    token_valid = 1'b0;
    output_busy = 1'b0;
    clk_cycles(4);

    // events on consecutive clk cycles, in both phases of axil_clk
    pulse_events(10, 3, 5);
    read_counts(10, 3, 5, "after events");
    axil_read(ADDR_STATUS, 32'h00000300, OKAY, "STATUS sticky bits");
    pulse_events(1, 0, 0);
    axil_read(ADDR_STATUS, 32'h00000300, OKAY, "STATUS sticky bits kept");
    read_counts(11, 3, 5, "one more event");

    // clear command
    axil_write(ADDR_CMD, 32'h00000000, 4'b1111, OKAY, "CMD without CLEAR_ERRORS");
    read_counts(11, 3, 5, "no clear");
    axil_write(ADDR_CMD, 32'h00000001, 4'b1110, OKAY, "CMD with byte 0 masked");
    read_counts(11, 3, 5, "no clear with byte 0 masked");
    axil_write(ADDR_CMD, 32'h00000001, 4'b0001, OKAY, "CMD CLEAR_ERRORS");
    read_counts(0, 0, 5, "after clear");
    axil_read(ADDR_STATUS, 32'h00000000, OKAY, "STATUS after clear");
    pulse_events(2, 1, 0);
    read_counts(2, 1, 5, "events after clear");

    // an event in the clear cycle counts after the clear
    fork
      axil_write(ADDR_CMD, 32'h00000001, 4'b0001, OKAY, "CMD CLEAR_ERRORS with event");
      begin
        @(negedge clk);
        while (!u_status.clear_q) @(negedge clk);
        points_rejected = 1'b1;
        @(negedge clk);
        points_rejected = 1'b0;
      end
    join
    read_counts(1, 0, 5, "event with clear");
    axil_read(ADDR_STATUS, 32'h00000100, OKAY, "STATUS event with clear");

    // a read in the cycle of a write returns the old value
    axil_step();
    awaddr = ADDR_CTRL;
    awvalid = 1'b1;
    wdata = 32'h00000A00;
    wstrb = 4'b1111;
    wvalid = 1'b1;
    araddr = ADDR_CTRL;
    arvalid = 1'b1;
    check(awready && wready && arready, "all channels open");
    axil_step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    rready = 1'b1;
    bready = 1'b1;
    while (!rvalid) axil_step();
    check(rdata == 32'h00000701 && rresp == OKAY, $sformatf("read beside write returned %08x", rdata));
    while (!bvalid) axil_step();
    check(bresp == OKAY, "write beside read");
    axil_step();
    rready = 1'b0;
    bready = 1'b0;
    axil_read(ADDR_CTRL, 32'h00000A00, OKAY, "CTRL after write beside read");

    // core reset alone
    pulse_events(3, 2, 1);
    old_ctrl = 32'h00000A00;
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(6);
    axil_read(ADDR_STATUS, 32'h00000001, OKAY, "STATUS in core reset");
    axil_write(ADDR_CMD, 32'h00000001, 4'b0001, SLVERR, "CMD in core reset");
    read_counts(0, 0, 0, "in core reset");
    axil_read(ADDR_CTRL, old_ctrl, OKAY, "CTRL in core reset");
    clk_cycles(2);
    rst_n = 1'b1;
    clk_cycles(6);
    axil_read(ADDR_STATUS, 32'h00000000, OKAY, "STATUS after core reset");
    pulse_events(4, 1, 2);
    clk_cycles(10);
    read_counts(4, 1, 2, "after core reset");

    // axil reset alone keeps the toggle and the counters
    axil_write(ADDR_CMD, 32'h00000001, 4'b0001, OKAY, "CMD before axil reset");
    pulse_events(4, 0, 0);
    check(clear_toggle == 1'b1, "toggle set before axil reset");
    axil_step();
    awaddr = ADDR_CTRL;
    awvalid = 1'b1;
    axil_step();
    axil_rst_n = 1'b0;
    #1;
    check(!awready && !arready && !wready, "ports open in the first reset cycle");
    awvalid = 1'b0;
    repeat (8) axil_step();
    axil_rst_n = 1'b1;
    repeat (3) axil_step();
    check(clear_toggle == 1'b1, "toggle cleared by axil reset alone");
    check(!enable && loop_len == 6'd63, "control outputs after axil reset");
    axil_read(ADDR_CTRL, 32'h00003F00, OKAY, "CTRL after axil reset");
    read_counts(4, 0, 2, "after axil reset");
    axil_write(ADDR_CTRL, 32'h00000301, 4'b0011, OKAY, "first write after axil reset");
    axil_read(ADDR_CTRL, 32'h00000301, OKAY, "CTRL after first write");

    // a response pending at reset is dropped at once
    axil_step();
    awaddr = ADDR_CTRL;
    awvalid = 1'b1;
    wdata = 32'h00000401;
    wstrb = 4'b0011;
    wvalid = 1'b1;
    axil_step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    axil_step();
    check(bvalid, "response pending");
    axil_rst_n = 1'b0;
    #1;
    check(!bvalid, "response kept in the first reset cycle");
    repeat (8) axil_step();
    axil_rst_n = 1'b1;
    repeat (3) axil_step();
    axil_read(ADDR_CTRL, 32'h00003F00, OKAY, "CTRL after second axil reset");

    // both resets clear the toggle without a clear
    axil_write(ADDR_CMD, 32'h00000001, 4'b0001, OKAY, "CMD before both resets");
    check(clear_toggle == 1'b0, "toggle flipped back");
    axil_write(ADDR_CMD, 32'h00000001, 4'b0001, OKAY, "CMD before both resets");
    check(clear_toggle == 1'b1, "toggle set before both resets");
    @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8) axil_step();
    check(clear_toggle == 1'b0, "toggle kept through both resets");
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (3) axil_step();
    pulse_events(5, 0, 0);
    clk_cycles(10);
    read_counts(5, 0, 0, "after both resets");

    // core reset released first, then the axil domain: no clear appears
    axil_write(ADDR_CMD, 32'h00000001, 4'b0001, OKAY, "CMD before staggered resets");
    check(clear_toggle == 1'b1, "toggle set before staggered resets");
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8) axil_step();
    rst_n = 1'b1;
    @(negedge clk);
    while (!core_dist_n) @(negedge clk);
    pulse_events(2, 0, 0);
    axil_rst_n = 1'b1;
    repeat (4) axil_step();
    read_counts(2, 0, 0, "after staggered resets");

    check(monitor_errors == 0, $sformatf("%0d monitor errors", monitor_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
