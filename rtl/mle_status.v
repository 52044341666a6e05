module mle_status (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        points_rejected,
  input  wire        coef_rejected,
  input  wire        batch_done,
  input  wire        clear_toggle,

  input  wire        coef_valid,
  input  wire        engine_idle,
  input  wire        token_valid,
  input  wire        output_busy,

  output wire        core_reset,
  output wire        status_coef_valid,
  output wire        status_busy,
  output wire        status_output_busy,
  output wire        points_error,
  output wire        coef_error,
  output wire [31:0] points_rejected_count,
  output wire [31:0] coef_rejected_count,
  output wire [31:0] batches_done_count
);

  reg        core_reset_q;
  reg        toggle_seen_q;
  reg        clear_q;

  reg        coef_valid_q;
  reg        busy_q;
  reg        output_busy_q;
  reg        points_error_q;
  reg        coef_error_q;
  reg [31:0] points_count_q;
  reg [31:0] coef_count_q;
  reg [31:0] batch_count_q;

  // core reset level, read by the register block
  always @(posedge clk) begin
    core_reset_q <= ~rst_n;
  end

  // clear command, a toggle from the axil_clk domain. The seen copy follows
  // the toggle during reset as well, so no reset alone yields a clear.
  always @(posedge clk) begin
    toggle_seen_q <= clear_toggle;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear_toggle ^ toggle_seen_q;
    end
  end

  // status levels
  always @(posedge clk) begin
    if (!rst_n) begin
      coef_valid_q <= 1'b0;
      busy_q <= 1'b0;
      output_busy_q <= 1'b0;
    end else begin
      coef_valid_q <= coef_valid;
      busy_q <= ~engine_idle | token_valid;
      output_busy_q <= output_busy;
    end
  end

  // error counters and sticky bits; an event in the clear cycle counts after it
  always @(posedge clk) begin
    if (!rst_n) begin
      points_error_q <= 1'b0;
      coef_error_q <= 1'b0;
    end else begin
      points_error_q <= (points_error_q & ~clear_q) | points_rejected;
      coef_error_q <= (coef_error_q & ~clear_q) | coef_rejected;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      points_count_q <= 32'd0;
    end else if (clear_q) begin
      points_count_q <= {31'd0, points_rejected};
    end else begin
      points_count_q <= points_count_q + {31'd0, points_rejected};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      coef_count_q <= 32'd0;
    end else if (clear_q) begin
      coef_count_q <= {31'd0, coef_rejected};
    end else begin
      coef_count_q <= coef_count_q + {31'd0, coef_rejected};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      batch_count_q <= 32'd0;
    end else begin
      batch_count_q <= batch_count_q + {31'd0, batch_done};
    end
  end

  assign core_reset = core_reset_q;
  assign status_coef_valid = coef_valid_q;
  assign status_busy = busy_q;
  assign status_output_busy = output_busy_q;
  assign points_error = points_error_q;
  assign coef_error = coef_error_q;
  assign points_rejected_count = points_count_q;
  assign coef_rejected_count = coef_count_q;
  assign batches_done_count = batch_count_q;

endmodule
