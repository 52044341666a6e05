module mle_host_out #(
  parameter HOST_READ_DELAY = 3
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_enable,

  output wire [127:0] m_axis_tdata,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,
  output wire         m_axis_tlast,

  input  wire         job_valid,
  input  wire         job_zero,
  output wire         job_ready,

  input  wire         host_slot,
  output wire         host_read,
  output wire [7:0]   host_addr,
  input  wire [383:0] s1_rdata,

  output wire         output_busy
);

  localparam [5:0] RESULT_BASE = 6'd52;

  // job
  reg         busy_q;
  reg         zero_q;
  reg         final_q;
  reg [1:0]   slot_q;
  reg [3:0]   element_q;
  reg [1:0]   beat_q;

  // element held between its read and its last beat
  reg                       read_pending_q;
  reg [7:0]                 host_addr_q;
  reg [HOST_READ_DELAY-1:0] flight_q;
  reg                       held_q;
  reg [383:0]               held_data_q;

  // output register
  reg         tvalid_q;
  reg         empty_q;
  reg [127:0] tdata_q;
  reg         tlast_q;

  wire job_start = job_valid & ~busy_q;
  wire transfer = tvalid_q & m_axis_tready & port_enable;

  // the output register is loaded only while empty, so m_axis_tready never
  // reaches the data enables; a beat every second cycle is ample here
  wire load = held_q & ~tvalid_q;

  wire last_beat = beat_q == 2'd2;
  wire last_element = element_q == 4'd11;
  wire last_slot = slot_q == 2'd3;

  wire in_flight = |flight_q;
  wire need_element = busy_q & ~final_q & ~held_q;
  wire read_request = need_element & ~zero_q & ~read_pending_q & ~in_flight;
  wire read_issue = host_slot & read_pending_q;
  wire capture = flight_q[HOST_READ_DELAY-1];

  wire [127:0] beat_data = (beat_q == 2'd0) ? held_data_q[127:0] : ((beat_q == 2'd1) ? held_data_q[255:128] : held_data_q[383:256]);

  // job
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      zero_q <= 1'b0;
    end else if (job_start) begin
      busy_q <= 1'b1;
      zero_q <= job_zero;
    end else if (final_q & ~tvalid_q) begin
      busy_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      final_q <= 1'b0;
      slot_q <= 2'd0;
      element_q <= 4'd0;
      beat_q <= 2'd0;
    end else if (job_start) begin
      final_q <= 1'b0;
      slot_q <= 2'd0;
      element_q <= 4'd0;
      beat_q <= 2'd0;
    end else if (load) begin
      if (last_beat) begin
        beat_q <= 2'd0;
        if (last_element) begin
          element_q <= 4'd0;
          slot_q <= slot_q + 2'd1;
          final_q <= last_slot;
        end else begin
          element_q <= element_q + 4'd1;
        end
      end else begin
        beat_q <= beat_q + 2'd1;
      end
    end
  end

  // result read in the S1 host cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else if (read_request) begin
      read_pending_q <= 1'b1;
    end else if (host_slot) begin
      read_pending_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      host_addr_q <= 8'd0;
    end else if (read_request) begin
      host_addr_q <= {slot_q, RESULT_BASE + {2'b00, element_q}};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      flight_q <= {HOST_READ_DELAY{1'b0}};
    end else begin
      flight_q <= {flight_q[HOST_READ_DELAY-2:0], read_issue};
    end
  end

  // a rejected batch gets zero elements without reads
  always @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else if (capture | (need_element & zero_q)) begin
      held_q <= 1'b1;
    end else if (load & last_beat) begin
      held_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (capture) begin
      held_data_q <= s1_rdata;
    end
  end

  // output register
  always @(posedge clk) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      tlast_q <= 1'b0;
    end else if (load) begin
      tvalid_q <= 1'b1;
      tlast_q <= last_beat & last_element;
    end else if (transfer) begin
      tvalid_q <= 1'b0;
    end
  end

  // empty_q is the complement of tvalid_q kept for the 128 data enables only;
  // the data register follows the next beat while it is empty
  always @(posedge clk) begin
    if (!rst_n) begin
      empty_q <= 1'b1;
    end else if (load) begin
      empty_q <= 1'b0;
    end else if (transfer) begin
      empty_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (empty_q) begin
      tdata_q <= zero_q ? 128'd0 : beat_data;
    end
  end

  assign m_axis_tdata = tdata_q;
  assign m_axis_tvalid = tvalid_q & port_enable;
  assign m_axis_tlast = tlast_q;

  assign job_ready = ~busy_q;
  assign output_busy = busy_q;

  assign host_read = read_pending_q;
  assign host_addr = host_addr_q;

  // checks start at the second clock edge that samples the reset: the power-up state is
  // arbitrary, and only from the second edge on do all reset distribution registers agree
  reg checking = 1'b0;

  initial begin
    @(posedge clk iff !rst_n);
    @(posedge clk iff !rst_n);
    checking = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(job_valid & busy_q));
    end
  end

endmodule
