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

  // sklansky prefix within a segment: group generate (low half) and propagate (high half) of bits 0..k
  function [2*SEGMENT-1:0] prefix;
    input [SEGMENT-1:0] generate_bits;
    input [SEGMENT-1:0] propagate_bits;
    integer span;
    integer k;
    begin
      prefix = {propagate_bits, generate_bits};
      for (span = 1; span < SEGMENT; span = span * 2)
        for (k = 0; k < SEGMENT; k = k + 1)
          if ((k & span) != 0) begin
            prefix[k] = prefix[k] | (prefix[SEGMENT+k] & prefix[(k & ~(span - 1)) - 1]);
            prefix[SEGMENT+k] = prefix[SEGMENT+k] & prefix[SEGMENT+(k & ~(span - 1)) - 1];
          end
    end
  endfunction

  // bit k is the and of bits 0..k, by the same network
  function [SEGMENT-1:0] running_and;
    input [SEGMENT-1:0] bits;
    integer span;
    integer k;
    begin
      running_and = bits;
      for (span = 1; span < SEGMENT; span = span * 2)
        for (k = 0; k < SEGMENT; k = k + 1)
          if ((k & span) != 0)
            running_and[k] = running_and[k] & running_and[(k & ~(span - 1)) - 1];
    end
  endfunction

  // each 64-bit segment of the stage registers has its own clock gate
  // verilator lint_off MULTIDRIVEN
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
  // verilator lint_on MULTIDRIVEN
  reg                  valid_q;

  // clock gates
  localparam GATES = 6;
  wire [GATES-1:0] a_clk;
  wire [GATES-1:0] b_clk;
  wire [GATES-1:0] s1_clk;
  wire [GATES-1:0] s2_clk;
  wire [GATES-1:0] r_clk;

  genvar gate;
  generate
    for (gate = 0; gate < GATES; gate = gate + 1) begin : g_gate
      clock_gate u_gate_a (
        .clk(clk),
        .enable(load_a),
        .scan_en(scan_en),
        .gated_clk(a_clk[gate])
      );

      clock_gate u_gate_b (
        .clk(clk),
        .enable(load_b),
        .scan_en(scan_en),
        .gated_clk(b_clk[gate])
      );

      clock_gate u_gate_s1 (
        .clk(clk),
        .enable(go),
        .scan_en(scan_en),
        .gated_clk(s1_clk[gate])
      );

      clock_gate u_gate_s2 (
        .clk(clk),
        .enable(s1_valid),
        .scan_en(scan_en),
        .gated_clk(s2_clk[gate])
      );

      clock_gate u_gate_r (
        .clk(clk),
        .enable(s2_valid),
        .scan_en(scan_en),
        .gated_clk(r_clk[gate])
      );
    end
  endgenerate

  // operands
  generate
    for (gate = 0; gate < GATES; gate = gate + 1) begin : g_operand
      always @(posedge a_clk[gate]) begin
        a_q[64*gate +: 64] <= operand_a[64*gate +: 64];
      end

      always @(posedge b_clk[gate]) begin
        b_q[64*gate +: 64] <= operand_b[64*gate +: 64];
      end
    end
  endgenerate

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
      wire [SEGMENT-1:0]   left = addend_a[SEGMENT*seg +: SEGMENT];
      wire [SEGMENT-1:0]   right = addend_b[SEGMENT*seg +: SEGMENT];
      wire [2*SEGMENT-1:0] groups = prefix(left & right, left ^ right);
      assign segment_sum[SEGMENT*seg +: SEGMENT] = left ^ right ^ {groups[SEGMENT-2:0], 1'b0};
      assign segment_generate[seg] = groups[SEGMENT-1];
      assign segment_propagate[seg] = groups[SEGMENT-1] | groups[2*SEGMENT-1];
    end
  endgenerate

  generate
    for (gate = 0; gate < GATES; gate = gate + 1) begin : g_stage1
      always @(posedge s1_clk[gate]) begin
        s1_sum[64*gate +: 64] <= segment_sum[64*gate +: 64];
        s1_generate[2*gate +: 2] <= segment_generate[2*gate +: 2];
        s1_propagate[2*gate +: 2] <= segment_propagate[2*gate +: 2];
      end
    end
  endgenerate

  always @(posedge s1_clk[0]) begin
    s1_subtract <= subtract;
  end

  // stage 2: segment carries of the sum, then sum - p after an addition and sum + p after a
  // subtraction. Each segment adds p for both values of its carry in, and the carry selects.
  wire [SEGMENTS:0] sum_carry = segment_carries(s1_generate, s1_propagate, s1_subtract);
  wire [383:0] sum;
  wire [383:0] correction;
  wire [SEGMENTS-1:0] correction_generate;
  wire [SEGMENTS-1:0] correction_propagate;

  generate
    for (seg = 0; seg < SEGMENTS; seg = seg + 1) begin : g_correction
      wire [SEGMENT-1:0]   left = s1_sum[SEGMENT*seg +: SEGMENT];
      wire [SEGMENT-1:0]   right = s1_subtract ? P[SEGMENT*seg +: SEGMENT] : MINUS_P[SEGMENT*seg +: SEGMENT];
      wire [2*SEGMENT-1:0] groups = prefix(left & right, left ^ right);
      wire [SEGMENT-1:0]   incremented = left ^ running_and({left[SEGMENT-2:0], 1'b1});
      wire [SEGMENT-1:0]   total0 = left ^ right ^ {groups[SEGMENT-2:0], 1'b0};
      wire [SEGMENT-1:0]   total1 = left ^ right ^ {groups[SEGMENT-2:0] | groups[2*SEGMENT-2:SEGMENT], 1'b1};
      wire                 generate0 = groups[SEGMENT-1];
      wire                 propagate0 = groups[SEGMENT-1] | groups[2*SEGMENT-1];
      // a carry into an all-ones segment wraps it to zero, and zero + p carries nothing
      wire                 generate1 = propagate0 & ~(&left);
      wire                 propagate1 = generate1 | (&total1);
      wire                 carry = sum_carry[seg];
      assign sum[SEGMENT*seg +: SEGMENT] = carry ? incremented : left;
      assign correction[SEGMENT*seg +: SEGMENT] = carry ? total1 : total0;
      assign correction_generate[seg] = carry ? generate1 : generate0;
      assign correction_propagate[seg] = carry ? propagate1 : propagate0;
    end
  endgenerate

  generate
    for (gate = 0; gate < GATES; gate = gate + 1) begin : g_stage2
      always @(posedge s2_clk[gate]) begin
        s2_sum[64*gate +: 64] <= sum[64*gate +: 64];
        s2_correction[64*gate +: 64] <= correction[64*gate +: 64];
        s2_generate[2*gate +: 2] <= correction_generate[2*gate +: 2];
        s2_propagate[2*gate +: 2] <= correction_propagate[2*gate +: 2];
      end
    end
  endgenerate

  always @(posedge s2_clk[0]) begin
    s2_subtract <= s1_subtract;
    s2_negative <= s1_subtract & ~sum_carry[SEGMENTS];
  end

  // stage 3: segment carries of the correction, then select
  wire [SEGMENTS:0] correction_carry = segment_carries(s2_generate, s2_propagate, 1'b0);
  wire select = s2_subtract ? s2_negative : correction_carry[SEGMENTS];
  wire [383:0] selected;

  generate
    for (seg = 0; seg < SEGMENTS; seg = seg + 1) begin : g_select
      wire [SEGMENT-1:0]   value = s2_correction[SEGMENT*seg +: SEGMENT];
      wire [SEGMENT-1:0]   incremented = value ^ running_and({value[SEGMENT-2:0], 1'b1});
      wire [SEGMENT-1:0]   corrected = correction_carry[seg] ? incremented : value;
      assign selected[SEGMENT*seg +: SEGMENT] = select ? corrected : s2_sum[SEGMENT*seg +: SEGMENT];
    end
  endgenerate

  generate
    for (gate = 0; gate < GATES; gate = gate + 1) begin : g_result
      always @(posedge r_clk[gate]) begin
        r_q[64*gate +: 64] <= selected[64*gate +: 64];
      end
    end
  endgenerate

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
