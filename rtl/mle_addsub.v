module mle_addsub (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [383:0] operand_a,
  input  wire [383:0] operand_b,
  input  wire         load_a,
  input  wire         load_b,
  input  wire         go,
  input  wire [1:0]   op,
  output wire [383:0] result,
  output wire         valid
);

  // the header is shared with the sequencer and the tests; the latency and the add code are not read here
  // verilator lint_off UNUSEDPARAM
`include "mle_addsub_timing.vh"
  // verilator lint_on UNUSEDPARAM

  localparam [383:0] P = 384'h1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab;
  localparam [383:0] MINUS_P = ~P + 384'd1;
  localparam SEGMENT = 32;
  localparam SEGMENTS = 12;

  // carries into the segments from each segment's carry-out for a carry-in of 0
  // (generate) and of 1 (propagate), by parallel prefix
  function [SEGMENTS:0] segment_carries;
    input [SEGMENTS-1:0] generate_out;
    input [SEGMENTS-1:0] propagate_out;
    input                carry_in;
    reg   [SEGMENTS-1:0] carry;
    reg   [SEGMENTS-1:0] pass;
    integer distance;
    integer k;
    begin
      carry = generate_out;
      pass = propagate_out;
      carry[0] = generate_out[0] | (propagate_out[0] & carry_in);
      for (distance = 1; distance < SEGMENTS; distance = distance * 2) begin
        for (k = SEGMENTS - 1; k >= distance; k = k - 1) begin
          carry[k] = carry[k] | (pass[k] & carry[k-distance]);
          pass[k] = pass[k] & pass[k-distance];
        end
      end
      segment_carries = {carry, carry_in};
    end
  endfunction

  reg  [383:0]         a_q;
  reg  [383:0]         b_q;
  reg  [383:0]         s1_sum;
  reg  [SEGMENTS-1:0]  s1_generate;
  reg  [SEGMENTS-1:0]  s1_propagate;
  reg                  s1_subtract;
  reg                  s1_valid;
  reg  [383:0]         s2_sum;
  reg  [383:0]         s2_correction;
  reg  [SEGMENTS-1:0]  s2_generate;
  reg  [SEGMENTS-1:0]  s2_propagate;
  reg                  s2_subtract;
  reg                  s2_negative;
  reg                  s2_valid;
  reg  [383:0]         r_q;
  reg                  valid_q;

  // clock gates
  wire a_clk;
  wire b_clk;
  wire s1_clk;
  wire s2_clk;
  wire r_clk;

  clock_gate u_gate_a (
    .clk(clk),
    .enable(load_a),
    .scan_en(scan_en),
    .gated_clk(a_clk)
  );

  clock_gate u_gate_b (
    .clk(clk),
    .enable(load_b),
    .scan_en(scan_en),
    .gated_clk(b_clk)
  );

  clock_gate u_gate_s1 (
    .clk(clk),
    .enable(go),
    .scan_en(scan_en),
    .gated_clk(s1_clk)
  );

  clock_gate u_gate_s2 (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  clock_gate u_gate_r (
    .clk(clk),
    .enable(s2_valid),
    .scan_en(scan_en),
    .gated_clk(r_clk)
  );

  // operands
  always @(posedge a_clk) begin
    a_q <= operand_a;
  end

  always @(posedge b_clk) begin
    b_q <= operand_b;
  end

  // stage 1: a + b, a - b, 0 - b or a + 0, each segment on its own
  wire         subtract = (op == ADDSUB_SUB) | (op == ADDSUB_NEG);
  wire [383:0] addend_a = (op == ADDSUB_NEG) ? 384'd0 : a_q;
  wire [383:0] addend_b = ((op == ADDSUB_MOV) ? 384'd0 : b_q) ^ {384{subtract}};
  wire [383:0] segment_sum;
  wire [SEGMENTS-1:0] segment_generate;
  wire [SEGMENTS-1:0] segment_propagate;

  genvar seg;
  generate
    for (seg = 0; seg < SEGMENTS; seg = seg + 1) begin : g_sum
      wire [SEGMENT-1:0] left = addend_a[SEGMENT*seg +: SEGMENT];
      wire [SEGMENT-1:0] right = addend_b[SEGMENT*seg +: SEGMENT];
      wire [SEGMENT:0]   total = {1'b0, left} + {1'b0, right};
      assign segment_sum[SEGMENT*seg +: SEGMENT] = total[SEGMENT-1:0];
      assign segment_generate[seg] = total[SEGMENT];
      assign segment_propagate[seg] = total[SEGMENT] | (&(left ^ right));
    end
  endgenerate

  always @(posedge s1_clk) begin
    s1_sum <= segment_sum;
    s1_generate <= segment_generate;
    s1_propagate <= segment_propagate;
    s1_subtract <= subtract;
  end

  // stage 2: segment carries of the sum, then sum - p after an addition and
  // sum + p after a subtraction, each segment on its own
  wire [SEGMENTS:0] sum_carry = segment_carries(s1_generate, s1_propagate, s1_subtract);
  wire [383:0] sum;
  wire [383:0] correction;
  wire [SEGMENTS-1:0] correction_generate;
  wire [SEGMENTS-1:0] correction_propagate;

  generate
    for (seg = 0; seg < SEGMENTS; seg = seg + 1) begin : g_correction
      wire [SEGMENT-1:0] left = s1_sum[SEGMENT*seg +: SEGMENT] + {{(SEGMENT-1){1'b0}}, sum_carry[seg]};
      wire [SEGMENT-1:0] right = s1_subtract ? P[SEGMENT*seg +: SEGMENT] : MINUS_P[SEGMENT*seg +: SEGMENT];
      wire [SEGMENT:0]   total = {1'b0, left} + {1'b0, right};
      assign sum[SEGMENT*seg +: SEGMENT] = left;
      assign correction[SEGMENT*seg +: SEGMENT] = total[SEGMENT-1:0];
      assign correction_generate[seg] = total[SEGMENT];
      assign correction_propagate[seg] = total[SEGMENT] | (&(left ^ right));
    end
  endgenerate

  always @(posedge s2_clk) begin
    s2_sum <= sum;
    s2_correction <= correction;
    s2_generate <= correction_generate;
    s2_propagate <= correction_propagate;
    s2_subtract <= s1_subtract;
    s2_negative <= s1_subtract & ~sum_carry[SEGMENTS];
  end

  // stage 3: segment carries of the correction, then select
  wire [SEGMENTS:0] correction_carry = segment_carries(s2_generate, s2_propagate, 1'b0);
  wire select = s2_subtract ? s2_negative : correction_carry[SEGMENTS];
  wire [383:0] selected;

  generate
    for (seg = 0; seg < SEGMENTS; seg = seg + 1) begin : g_select
      wire [SEGMENT-1:0] corrected = s2_correction[SEGMENT*seg +: SEGMENT] + {{(SEGMENT-1){1'b0}}, correction_carry[seg]};
      assign selected[SEGMENT*seg +: SEGMENT] = select ? corrected : s2_sum[SEGMENT*seg +: SEGMENT];
    end
  endgenerate

  always @(posedge r_clk) begin
    r_q <= selected;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      s1_valid <= go;
      s2_valid <= s1_valid;
      valid_q <= s2_valid;
    end
  end

  assign result = r_q;
  assign valid = valid_q;

endmodule
