module mle_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [383:0] operand,
  input  wire         load_a,
  input  wire         load_b,
  input  wire         start,
  output wire [383:0] result,
  output wire         done
);

  localparam [383:0] P = 384'h1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab;

  function [31:0] prime_limb;
    input [3:0] index;
    begin
      case (index)
        4'd0: prime_limb = P[31:0];
        4'd1: prime_limb = P[63:32];
        4'd2: prime_limb = P[95:64];
        4'd3: prime_limb = P[127:96];
        4'd4: prime_limb = P[159:128];
        4'd5: prime_limb = P[191:160];
        4'd6: prime_limb = P[223:192];
        4'd7: prime_limb = P[255:224];
        4'd8: prime_limb = P[287:256];
        4'd9: prime_limb = P[319:288];
        4'd10: prime_limb = P[351:320];
        default: prime_limb = P[383:352];
      endcase
    end
  endfunction

  // sklansky prefix: group generate (low half) and propagate (high half) of bits 0..k
  function [127:0] word_prefix;
    input [63:0] generate_bits;
    input [63:0] propagate_bits;
    integer span;
    integer k;
    begin
      word_prefix = {propagate_bits, generate_bits};
      for (span = 1; span < 64; span = span * 2)
        for (k = 0; k < 64; k = k + 1)
          if ((k & span) != 0) begin
            word_prefix[k] = word_prefix[k] | (word_prefix[64+k] & word_prefix[(k & ~(span - 1)) - 1]);
            word_prefix[64+k] = word_prefix[64+k] & word_prefix[64+(k & ~(span - 1)) - 1];
          end
    end
  endfunction

  // adders and compares
  // verilator lint_off UNUSEDSIGNAL
  function [63:0] sum64;
    input [63:0] first;
    input [63:0] second;
    input        carry_in;
    reg   [127:0] groups;
    begin
      groups = word_prefix(first & second, first ^ second);
      sum64 = first ^ second ^ {groups[62:0] | (groups[126:64] & {63{carry_in}}), carry_in};
    end
  endfunction

  function carry64;
    input [63:0] first;
    input [63:0] second;
    input        carry_in;
    reg   [127:0] groups;
    begin
      groups = word_prefix(first & second, first ^ second);
      carry64 = groups[63] | (groups[127] & carry_in);
    end
  endfunction

  function [31:0] sum32;
    input [31:0] first;
    input [31:0] second;
    input        carry_in;
    reg   [127:0] groups;
    begin
      groups = word_prefix({32'd0, first & second}, {32'd0, first ^ second});
      sum32 = first ^ second ^ {groups[30:0] | (groups[94:64] & {31{carry_in}}), carry_in};
    end
  endfunction

  function carry32;
    input [31:0] first;
    input [31:0] second;
    input        carry_in;
    reg   [127:0] groups;
    begin
      groups = word_prefix({32'd0, first & second}, {32'd0, first ^ second});
      carry32 = groups[31] | (groups[95] & carry_in);
    end
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // 3:2 compression; the carry row is shifted up and its top bit dropped
  function [127:0] compress_words;
    input [63:0] first;
    input [63:0] second;
    input [63:0] third;
    begin
      compress_words[63:0] = first ^ second ^ third;
      compress_words[127:64] = ((first & second) | (first & third) | (second & third)) << 1;
    end
  endfunction

  // each 64-bit segment of the wide registers has its own clock gate
  // verilator lint_off MULTIDRIVEN
  reg  [383:0] a_q;
  reg  [383:0] b_q;
  reg  [415:0] t_q;
  reg  [383:0] r_q;
  // verilator lint_on MULTIDRIVEN

  reg          issue_q;
  reg          reduce_q;
  reg  [3:0]   limb_q;
  reg  [3:0]   digit_q;

  reg  [31:0]  mul_x_q;
  reg  [31:0]  mul_y_q;
  wire [63:0]  product;

  reg          mul1_valid_q;
  reg          mul2_valid_q;
  reg          acc_valid_q;
  reg  [10:0]  mul1_tag_q;
  reg  [10:0]  mul2_tag_q;
  // bit 8 clears the head word at the mul2 stage, so its accumulate copy is never read
  // verilator lint_off UNUSEDSIGNAL
  reg  [10:0]  acc_tag_q;
  // verilator lint_on UNUSEDSIGNAL

  reg  [31:0]  head_q;
  reg  [31:0]  top_q;
  reg  [31:0]  carry_q;
  reg  [31:0]  m_half_q;
  reg  [31:0]  m_q;
  reg  [1:0]   m_step_q;

  reg          compare_q;
  reg          compare_last_q;
  reg  [3:0]   compare_limb_q;
  reg  [10:0]  borrow_q;
  reg  [11:0]  less_q;
  reg          r_load_q;
  reg          done_q;

  // issue sequence: per digit of b, twelve a*b products then twelve m*p products
  wire limb_last = limb_q == 4'd11;
  wire digit_last = digit_q == 4'd11;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      reduce_q <= 1'b0;
      limb_q <= 4'd0;
      digit_q <= 4'd0;
    end else if (start) begin
      issue_q <= 1'b1;
      reduce_q <= 1'b0;
      limb_q <= 4'd0;
      digit_q <= 4'd0;
    end else if (issue_q) begin
      limb_q <= limb_last ? 4'd0 : limb_q + 4'd1;
      if (limb_last)
        reduce_q <= ~reduce_q;
      if (limb_last && reduce_q)
        digit_q <= digit_q + 4'd1;
      if (limb_last && reduce_q && digit_last)
        issue_q <= 1'b0;
    end
  end

  // clock gates
  // t has a seventh gate for word 12, which also clocks m_half_q and m_q
  wire rotate_a = issue_q & ~reduce_q;
  wire rotate_b = rotate_a & limb_last;
  wire pipe_enable = issue_q | mul1_valid_q | mul2_valid_q | acc_valid_q;
  wire [5:0] a_clk;
  wire [5:0] b_clk;
  wire [6:0] t_clk;
  wire [5:0] r_clk;
  wire operand_clk;
  wire pipe_clk;
  wire accumulate_clk;

  genvar segment;
  generate
    for (segment = 0; segment < 6; segment = segment + 1) begin : g_segment
      clock_gate u_gate_a (
        .clk(clk),
        .enable(load_a | rotate_a),
        .scan_en(scan_en),
        .gated_clk(a_clk[segment])
      );

      clock_gate u_gate_b (
        .clk(clk),
        .enable(load_b | rotate_b),
        .scan_en(scan_en),
        .gated_clk(b_clk[segment])
      );

      clock_gate u_gate_t (
        .clk(clk),
        .enable(acc_valid_q),
        .scan_en(scan_en),
        .gated_clk(t_clk[segment])
      );

      clock_gate u_gate_r (
        .clk(clk),
        .enable(r_load_q),
        .scan_en(scan_en),
        .gated_clk(r_clk[segment])
      );
    end
  endgenerate

  clock_gate u_gate_t_top (
    .clk(clk),
    .enable(acc_valid_q),
    .scan_en(scan_en),
    .gated_clk(t_clk[6])
  );

  clock_gate u_gate_operand (
    .clk(clk),
    .enable(pipe_enable),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  clock_gate u_gate_pipe (
    .clk(clk),
    .enable(pipe_enable),
    .scan_en(scan_en),
    .gated_clk(pipe_clk)
  );

  clock_gate u_gate_accumulate (
    .clk(clk),
    .enable(pipe_enable),
    .scan_en(scan_en),
    .gated_clk(accumulate_clk)
  );

  // operands rotate by one limb per use, so word 0 feeds the multiplier
  wire [383:0] a_next = load_a ? operand : {a_q[31:0], a_q[383:32]};
  wire [383:0] b_next = load_b ? operand : {b_q[31:0], b_q[383:32]};

  generate
    for (segment = 0; segment < 6; segment = segment + 1) begin : g_operand
      always @(posedge a_clk[segment]) begin
        a_q[64*segment +: 64] <= a_next[64*segment +: 64];
      end

      always @(posedge b_clk[segment]) begin
        b_q[64*segment +: 64] <= b_next[64*segment +: 64];
      end
    end
  endgenerate

  // multiplier operands
  always @(posedge operand_clk) begin
    mul_x_q <= reduce_q ? prime_limb(limb_q) : a_q[31:0];
    mul_y_q <= reduce_q ? m_q : b_q[31:0];
  end

  mle_limb_mul u_mul (
    .clk(pipe_clk),
    .x(mul_x_q),
    .y(mul_y_q),
    .product(product)
  );

  // stage tags: limb, reduce pass, first and last limb, last digit, and the decoded
  // controls of the accumulate step, one register each to keep their fan-out low
  wire issue_first_limb = limb_q == 4'd0;
  wire [10:0] issue_tag = {
    ~reduce_q & limb_last,
    reduce_q & ~issue_first_limb,
    ~reduce_q & (digit_q == 4'd0),
    digit_last,
    limb_last,
    issue_first_limb,
    reduce_q,
    limb_q
  };

  always @(posedge clk) begin
    if (!rst_n) begin
      mul1_valid_q <= 1'b0;
      mul2_valid_q <= 1'b0;
      acc_valid_q <= 1'b0;
    end else begin
      mul1_valid_q <= issue_q;
      mul2_valid_q <= mul1_valid_q;
      acc_valid_q <= mul2_valid_q;
    end
  end

  always @(posedge clk) begin
    mul1_tag_q <= issue_tag;
    mul2_tag_q <= mul1_tag_q;
    acc_tag_q <= mul2_tag_q;
  end

  wire [3:0] acc_limb = acc_tag_q[3:0];
  wire       acc_reduce = acc_tag_q[4];
  wire       acc_first_limb = acc_tag_q[5];
  wire       acc_last_limb = acc_tag_q[6];
  wire       acc_last_digit = acc_tag_q[7];
  wire       acc_write_low = acc_tag_q[9];
  wire       acc_write_top = acc_tag_q[10];
  wire       mul2_reduce = mul2_tag_q[4];
  wire       mul2_clear = mul2_tag_q[8];
  wire       mul2_first_limb = mul2_tag_q[5];
  wire       mul2_last_limb = mul2_tag_q[6];

  // accumulator inputs, set up a cycle ahead: word 0 of T as it will stand (zero during
  // the first multiply pass), and word 12, which joins the sum on the last reduce step only
  always @(posedge accumulate_clk) begin
    head_q <= mul2_clear ? 32'd0 : (acc_valid_q ? t_q[63:32] : t_q[31:0]);
    top_q <= (mul2_reduce & mul2_last_limb) ? t_q[415:384] : 32'd0;
  end

  // accumulate: product + running word + carry, one level of 3:2 and the carry network
  wire [127:0] acc_rows = compress_words(product, {32'd0, head_q}, {top_q, carry_q});
  wire [63:0]  acc_sum = sum64(acc_rows[63:0], acc_rows[127:64], 1'b0);

  // running sum: words 0..11 form a delay line read at word 0, multiply results enter at word 11
  // and reduce results at word 10, which gives the one-limb shift of each reduce pass
  wire [415:0] t_next = {
    acc_write_top ? acc_sum[63:32] : t_q[415:384],
    acc_reduce ? acc_sum[63:32] : acc_sum[31:0],
    acc_write_low ? acc_sum[31:0] : t_q[383:352],
    t_q[351:32]
  };

  generate
    for (segment = 0; segment < 7; segment = segment + 1) begin : g_sum
      localparam WIDTH = (segment == 6) ? 32 : 64;
      always @(posedge t_clk[segment]) begin
        t_q[64*segment +: WIDTH] <= t_next[64*segment +: WIDTH];
      end
    end
  endgenerate

  // the carry is cleared ahead of the first step of each pass
  always @(posedge accumulate_clk) begin
    carry_q <= (mul2_valid_q & ~mul2_first_limb) ? acc_sum[63:32] : 32'd0;
  end

  // m = t0 * n' mod 2^32 with n' = 0xfffcfffd = -(3 + 3 * 2^16), taken from word 11 one cycle
  // after the first multiply step of each digit
  always @(posedge clk) begin
    if (!rst_n)
      m_step_q <= 2'b00;
    else
      m_step_q <= {m_step_q[0], acc_valid_q & ~acc_reduce & acc_first_limb};
  end

  // m = -(h + 2h) is taken as ~h + ~2h + 2
  // verilator lint_off UNUSEDSIGNAL
  wire [127:0] m_rows = compress_words({32'd0, ~m_half_q}, {32'd0, ~m_half_q[30:0], 1'b1}, 64'd2);
  // verilator lint_on UNUSEDSIGNAL

  always @(posedge t_clk[6]) begin
    m_half_q <= sum32(t_q[383:352], {t_q[367:352], 16'd0}, 1'b0);
    if (m_step_q[1])
      m_q <= sum32(m_rows[31:0], m_rows[95:64], 1'b0);
  end

  // borrows of t - p, one limb a cycle as the last reduce pass writes word 10
  always @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      compare_last_q <= 1'b0;
      r_load_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      compare_q <= acc_valid_q & acc_reduce & acc_last_digit & ~acc_first_limb;
      compare_last_q <= acc_valid_q & acc_reduce & acc_last_digit & acc_last_limb;
      r_load_q <= compare_last_q;
      done_q <= r_load_q;
    end
  end

  always @(posedge accumulate_clk) begin
    compare_limb_q <= acc_limb - 4'd1;
  end

  // t < p + borrow exactly when t + ~p + ~borrow has no carry out
  wire compare_borrow = (compare_limb_q == 4'd0) ? 1'b0 : borrow_q[0];
  wire limb_below = ~carry32(t_q[351:320], ~prime_limb(compare_limb_q), ~compare_borrow);
  wire top_below = ~carry64(t_q[383:320], ~P[383:320], ~borrow_q[0]);

  always @(posedge clk) begin
    if (compare_q)
      borrow_q <= {borrow_q[9:0], limb_below};
    if (compare_last_q)
      less_q <= {12{top_below}};
  end

  // final subtraction per limb with the stored borrows; the select has one copy a limb
  wire [383:0] reduced;

  genvar limb;
  generate
    for (limb = 0; limb < 12; limb = limb + 1) begin : g_reduce
      wire        limb_borrow;
      wire [31:0] limb_diff;
      if (limb == 0) begin : g_first
        assign limb_borrow = 1'b0;
      end else begin : g_rest
        assign limb_borrow = borrow_q[11-limb];
      end
      assign limb_diff = sum32(t_q[32*limb +: 32], ~P[32*limb +: 32], ~limb_borrow);
      assign reduced[32*limb +: 32] = less_q[limb] ? t_q[32*limb +: 32] : limb_diff;
    end
  endgenerate

  generate
    for (segment = 0; segment < 6; segment = segment + 1) begin : g_result
      always @(posedge r_clk[segment]) begin
        r_q[64*segment +: 64] <= reduced[64*segment +: 64];
      end
    end
  endgenerate

  assign result = r_q;
  assign done = done_q;

  // operand hold and start spacing
  wire holding = start | (issue_q & ~(digit_last & (reduce_q | limb_last)));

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
      assert (!(start && issue_q))
        else $error("mle_lane: start closer than LANE_INTERVAL");
      assert (!((load_a || load_b) && holding))
        else $error("mle_lane: operand load inside LANE_HOLD");
    end
  end

endmodule
