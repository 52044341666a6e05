module mle_xbar #(
  parameter LANES = 3
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,

  // bank read registers: S0, S1, C0 to C3
  input  wire [6*384-1:0]     bank_rdata,

  // captures, one cycle ahead of the crossbar register load
  input  wire [LANES+3:0]     capture,
  input  wire [3*LANES+11:0]  capture_bank,
  input  wire [LANES-1:0]     capture_b,

  output wire [LANES*384-1:0] lane_operand,
  output wire [LANES-1:0]     lane_load_a,
  output wire [LANES-1:0]     lane_load_b,
  output wire [2*384-1:0]     adder_operand_a,
  output wire [2*384-1:0]     adder_operand_b,
  output wire [1:0]           adder_load_a,
  output wire [1:0]           adder_load_b,

  // write-back selects for S0 and S1, one cycle ahead of the bank's write data register
  input  wire [2*(LANES+4)-1:0] write_select,
  input  wire [LANES*384-1:0] lane_result,
  input  wire [2*384-1:0]     adder_result,
  input  wire [383:0]         host_data,
  output wire [2*384-1:0]     write_data
);

  localparam DESTINATIONS = LANES + 4;
  localparam SOURCES = LANES + 4;
  localparam SEGMENTS = 6;
  localparam SEGMENT = 64;
  localparam BANKS = 6;

  // R mod p, the Montgomery form of one
  localparam [383:0] ONE = 384'h15f65ec3fa80e4935c071a97a256ec6d77ce5853705257455f48985753c758baebf4000bc40c0002760900000002fffd;

  wire [DESTINATIONS*384-1:0] operand;
  wire [DESTINATIONS-1:0]     load;

  genvar d;
  genvar s;
  genvar b;
  generate
    for (d = 0; d < DESTINATIONS; d = d + 1) begin : g_destination
      wire [2:0]       bank = capture_bank[3*d +: 3];
      wire [BANKS-1:0] bank_onehot;
      reg              load_q;

      for (b = 0; b < BANKS; b = b + 1) begin : g_decode
        assign bank_onehot[b] = bank == b;
      end

      // select registers, one copy for each 64-bit segment of the column
      for (s = 0; s < SEGMENTS; s = s + 1) begin : g_segment
        (* keep = "true" *) reg             capture_q;
        (* keep = "true" *) reg [BANKS-1:0] select_q;
        reg  [SEGMENT-1:0] data_q;
        wire [SEGMENT-1:0] data;
        wire               data_clk;

        always @(posedge clk) begin
          if (!rst_n) begin
            capture_q <= 1'b0;
          end else begin
            capture_q <= capture[d];
          end
        end

        always @(posedge clk) begin
          select_q <= bank_onehot;
        end

        // the mux is an instance of its own so that its cells keep the destination in their
        // names, and the placer can hold them in the destination's column.
        mle_xbar_select #(
          .WIDTH (SEGMENT)
        ) u_select (
          .bank_data ({bank_rdata[5*384 + SEGMENT*s +: SEGMENT],
                       bank_rdata[4*384 + SEGMENT*s +: SEGMENT],
                       bank_rdata[3*384 + SEGMENT*s +: SEGMENT],
                       bank_rdata[2*384 + SEGMENT*s +: SEGMENT],
                       bank_rdata[1*384 + SEGMENT*s +: SEGMENT],
                       bank_rdata[0*384 + SEGMENT*s +: SEGMENT]}),
          .select    (select_q),
          .data      (data)
        );

        clock_gate u_gate (
          .clk       (clk),
          .enable    (capture_q),
          .scan_en   (scan_en),
          .gated_clk (data_clk)
        );

        always @(posedge data_clk) begin
          data_q <= data;
        end

        assign operand[384*d + SEGMENT*s +: SEGMENT] = data_q;
      end

      // operand register load, the cycle after the crossbar register is loaded
      always @(posedge clk) begin
        if (!rst_n) begin
          load_q <= 1'b0;
        end else begin
          load_q <= g_segment[0].capture_q;
        end
      end

      assign load[d] = load_q;

      // a lane port carries A and B on different cycles
      if (d < LANES) begin : g_lane_tag
        reg tag_q;
        reg operand_b_q;

        always @(posedge clk) begin
          tag_q <= capture_b[d];
          operand_b_q <= tag_q;
        end

        assign lane_load_a[d] = load_q & ~operand_b_q;
        assign lane_load_b[d] = load_q & operand_b_q;
      end
    end
  endgenerate

  assign lane_operand = operand[LANES*384-1:0];
  assign adder_operand_a = {operand[(LANES+2)*384 +: 384], operand[LANES*384 +: 384]};
  assign adder_operand_b = {operand[(LANES+3)*384 +: 384], operand[(LANES+1)*384 +: 384]};
  assign adder_load_a = {load[LANES+2], load[LANES]};
  assign adder_load_b = {load[LANES+3], load[LANES+1]};

  // write-back: lanes, adders, zero, one; S0 falls back to the input unit's element
  wire [(SOURCES-2)*384-1:0] source = {adder_result, lane_result};

  genvar w;
  genvar k;
  generate
    for (w = 0; w < 2; w = w + 1) begin : g_write
      for (s = 0; s < SEGMENTS; s = s + 1) begin : g_segment
        (* keep = "true" *) reg [SOURCES-1:0] select_q;
        wire [SEGMENT-1:0] partial [0:SOURCES-2];
        wire [SEGMENT-1:0] host;
        wire [SEGMENT-1:0] one;

        always @(posedge clk) begin
          if (!rst_n) begin
            select_q <= {SOURCES{1'b0}};
          end else begin
            select_q <= write_select[SOURCES*w +: SOURCES];
          end
        end

        // source chain, lane 0 first
        // the stages follow the sources from west to east, so each one can be placed beside its
        // source and only the running OR crosses the field.
        assign partial[0] = {SEGMENT{1'b0}};

        for (k = 0; k < SOURCES - 2; k = k + 1) begin : g_source
          mle_write_stage #(
            .WIDTH (SEGMENT)
          ) u_stage (
            .partial (partial[k]),
            .select  (select_q[k]),
            .source  (source[384*k + SEGMENT*s +: SEGMENT]),
            .data    (partial[k+1])
          );
        end

        // bank end: input unit and one
        // the zero select only keeps the host element out
        if (w == 0) begin : g_host
          assign host = {SEGMENT{~|select_q}} & host_data[SEGMENT*s +: SEGMENT];
        end else begin : g_no_host
          assign host = {SEGMENT{1'b0}};
        end

        assign one = {SEGMENT{select_q[SOURCES-1]}} & ONE[SEGMENT*s +: SEGMENT];

        assign write_data[384*w + SEGMENT*s +: SEGMENT] = partial[SOURCES-2] | host | one;
      end
    end
  endgenerate

endmodule
