module mle_csr #(
  parameter LANES = 3,
  parameter READ_LATENCY = 4
) (
  input  wire        axil_clk,
  input  wire        axil_rst_n,
  input  wire        port_enable,

  input  wire [11:0] s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  // only the ENABLE, CLEAR_ERRORS and LOOP_LEN bits and their two byte strobes are stored
  // verilator lint_off UNUSEDSIGNAL
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [11:0] s_axil_araddr,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,

  input  wire        core_reset,
  input  wire        coef_valid,
  input  wire        busy,
  input  wire        output_busy,
  input  wire        points_error,
  input  wire        coef_error,
  input  wire [31:0] points_rejected_count,
  input  wire [31:0] coef_rejected_count,
  input  wire [31:0] batches_done_count,

  output wire        enable,
  output wire [5:0]  loop_len,
  output wire        clear_toggle
);

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CONFIG = 12'h004;
  localparam [11:0] ADDR_CTRL = 12'h008;
  localparam [11:0] ADDR_CMD = 12'h00C;
  localparam [11:0] ADDR_STATUS = 12'h010;
  localparam [11:0] ADDR_POINTS_REJECTED = 12'h014;
  localparam [11:0] ADDR_COEF_REJECTED = 12'h018;
  localparam [11:0] ADDR_BATCHES_DONE = 12'h01C;

  localparam [31:0] ID_VALUE = 32'h4D4C4531;
  localparam [3:0] CONFIG_LANES = LANES;
  localparam [3:0] CONFIG_READ_LATENCY = READ_LATENCY;

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  // write address and data, held until both are in
  reg        aw_held_q;
  reg [11:0] aw_addr_q;
  reg        w_held_q;
  reg        w_bit0_q;
  reg [5:0]  w_loop_len_q;
  reg [1:0]  w_strb_q;
  reg        b_valid_q;
  reg        b_error_q;

  // read address and response
  reg        ar_held_q;
  reg [11:0] ar_addr_q;
  reg        r_valid_q;
  reg        r_error_q;
  reg [31:0] r_data_q;

  // registers
  reg        enable_q;
  reg [5:0]  loop_len_q;
  reg        clear_toggle_q;

  wire aw_open = ~aw_held_q & ~b_valid_q & port_enable;
  wire w_open = ~w_held_q & ~b_valid_q & port_enable;
  wire ar_open = ~ar_held_q & ~r_valid_q & port_enable;

  wire aw_take = s_axil_awvalid & aw_open;
  wire w_take = s_axil_wvalid & w_open;
  wire ar_take = s_axil_arvalid & ar_open;
  wire b_done = b_valid_q & s_axil_bready & port_enable;
  wire r_done = r_valid_q & s_axil_rready & port_enable;

  // write decode
  wire write_go = aw_held_q & w_held_q;
  wire ctrl_hit = aw_addr_q == ADDR_CTRL;
  wire cmd_hit = aw_addr_q == ADDR_CMD;
  wire loop_len_refused = w_strb_q[1] & (w_loop_len_q == 6'd0);
  wire ctrl_write = write_go & ctrl_hit & ~loop_len_refused;
  wire cmd_write = write_go & cmd_hit & ~core_reset;
  wire write_error = ~(ctrl_hit & ~loop_len_refused) & ~(cmd_hit & ~core_reset);

  // read decode
  reg [31:0] read_value;
  reg        read_hit;

  always @(*) begin
    read_hit = 1'b1;
    case (ar_addr_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = {24'd0, CONFIG_READ_LATENCY, CONFIG_LANES};
      ADDR_CTRL: read_value = {18'd0, loop_len_q, 7'd0, enable_q};
      ADDR_CMD: read_value = 32'd0;
      ADDR_STATUS: read_value = {22'd0, coef_error, points_error, 4'd0, output_busy, busy, coef_valid, core_reset};
      ADDR_POINTS_REJECTED: read_value = points_rejected_count;
      ADDR_COEF_REJECTED: read_value = coef_rejected_count;
      ADDR_BATCHES_DONE: read_value = batches_done_count;
      default: begin
        read_value = 32'd0;
        read_hit = 1'b0;
      end
    endcase
  end

  // write channels
  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else if (write_go) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      aw_held_q <= aw_held_q | aw_take;
      w_held_q <= w_held_q | w_take;
    end
  end

  always @(posedge axil_clk) begin
    if (~aw_held_q) begin
      aw_addr_q <= s_axil_awaddr;
    end
    if (~w_held_q) begin
      w_bit0_q <= s_axil_wdata[0];
      w_loop_len_q <= s_axil_wdata[13:8];
      w_strb_q <= s_axil_wstrb[1:0];
    end
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
    end else if (write_go) begin
      b_valid_q <= 1'b1;
      b_error_q <= write_error;
    end else if (b_done) begin
      b_valid_q <= 1'b0;
    end
  end

  // read channel
  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      ar_held_q <= 1'b0;
    end else if (ar_held_q) begin
      ar_held_q <= 1'b0;
    end else begin
      ar_held_q <= ar_take;
    end
  end

  always @(posedge axil_clk) begin
    if (~ar_held_q) begin
      ar_addr_q <= s_axil_araddr;
    end
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      r_valid_q <= 1'b0;
      r_error_q <= 1'b0;
    end else if (ar_held_q) begin
      r_valid_q <= 1'b1;
      r_error_q <= ~read_hit;
    end else if (r_done) begin
      r_valid_q <= 1'b0;
    end
  end

  always @(posedge axil_clk) begin
    if (ar_held_q) begin
      r_data_q <= read_value;
    end
  end

  // control register
  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      enable_q <= 1'b0;
      loop_len_q <= 6'd63;
    end else if (ctrl_write) begin
      if (w_strb_q[0]) begin
        enable_q <= w_bit0_q;
      end
      if (w_strb_q[1]) begin
        loop_len_q <= w_loop_len_q;
      end
    end
  end

  // the toggle is cleared only while the core is in reset too, so that no
  // reset of one domain alone looks like a command to the other
  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      if (core_reset) begin
        clear_toggle_q <= 1'b0;
      end
    end else if (cmd_write & w_strb_q[0] & w_bit0_q) begin
      clear_toggle_q <= ~clear_toggle_q;
    end
  end

  assign s_axil_awready = aw_open;
  assign s_axil_wready = w_open;
  assign s_axil_bvalid = b_valid_q & port_enable;
  assign s_axil_bresp = b_error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axil_arready = ar_open;
  assign s_axil_rvalid = r_valid_q & port_enable;
  assign s_axil_rdata = r_data_q;
  assign s_axil_rresp = r_error_q ? RESP_SLVERR : RESP_OKAY;

  assign enable = enable_q;
  assign loop_len = loop_len_q;
  assign clear_toggle = clear_toggle_q;

endmodule
