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

  reg  [383:0] a_q;
  reg  [383:0] b_q;
  reg  [415:0] t_q;
  reg  [383:0] r_q;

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
  wire rotate_a = issue_q & ~reduce_q;
  wire rotate_b = rotate_a & limb_last;
  wire pipe_enable = issue_q | mul1_valid_q | mul2_valid_q | acc_valid_q;
  wire a_clk;
  wire b_clk;
  wire pipe_clk;
  wire t_clk;
  wire r_clk;

  clock_gate u_gate_a (
    .clk(clk),
    .enable(load_a | rotate_a),
    .scan_en(scan_en),
    .gated_clk(a_clk)
  );

  clock_gate u_gate_b (
    .clk(clk),
    .enable(load_b | rotate_b),
    .scan_en(scan_en),
    .gated_clk(b_clk)
  );

  clock_gate u_gate_pipe (
    .clk(clk),
    .enable(pipe_enable),
    .scan_en(scan_en),
    .gated_clk(pipe_clk)
  );

  clock_gate u_gate_t (
    .clk(clk),
    .enable(acc_valid_q),
    .scan_en(scan_en),
    .gated_clk(t_clk)
  );

  clock_gate u_gate_r (
    .clk(clk),
    .enable(r_load_q),
    .scan_en(scan_en),
    .gated_clk(r_clk)
  );

  // operands rotate by one limb per use, so word 0 feeds the multiplier
  always @(posedge a_clk) begin
    a_q <= load_a ? operand : {a_q[31:0], a_q[383:32]};
  end

  always @(posedge b_clk) begin
    b_q <= load_b ? operand : {b_q[31:0], b_q[383:32]};
  end

  // multiplier operands
  always @(posedge pipe_clk) begin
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
  always @(posedge pipe_clk) begin
    head_q <= mul2_clear ? 32'd0 : (acc_valid_q ? t_q[63:32] : t_q[31:0]);
    top_q <= (mul2_reduce & mul2_last_limb) ? t_q[415:384] : 32'd0;
  end

  // accumulate: product + running word + carry
  wire [63:0] acc_sum = product + {32'd0, head_q} + {top_q, carry_q};

  // running sum: words 0..11 form a delay line read at word 0, multiply results enter at word 11
  // and reduce results at word 10, which gives the one-limb shift of each reduce pass
  integer word;

  always @(posedge t_clk) begin
    for (word = 0; word < 10; word = word + 1)
      t_q[32*word +: 32] <= t_q[32*(word+1) +: 32];
    t_q[351:320] <= acc_write_low ? acc_sum[31:0] : t_q[383:352];
    t_q[383:352] <= acc_reduce ? acc_sum[63:32] : acc_sum[31:0];
    if (acc_write_top)
      t_q[415:384] <= acc_sum[63:32];
  end

  // the carry is cleared ahead of the first step of each pass
  always @(posedge pipe_clk) begin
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

  always @(posedge t_clk) begin
    m_half_q <= t_q[383:352] + {t_q[367:352], 16'd0};
    if (m_step_q[1])
      m_q <= 32'd0 - (m_half_q + {m_half_q[30:0], 1'b0});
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

  always @(posedge pipe_clk) begin
    compare_limb_q <= acc_limb - 4'd1;
  end

  wire compare_borrow = (compare_limb_q == 4'd0) ? 1'b0 : borrow_q[0];
  wire limb_below = {1'b0, t_q[351:320]} < {1'b0, prime_limb(compare_limb_q)} + {32'd0, compare_borrow};
  wire top_below = {1'b0, t_q[383:320]} < {1'b0, P[383:320]} + {64'd0, borrow_q[0]};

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
      assign limb_diff = t_q[32*limb +: 32] - P[32*limb +: 32] - {31'd0, limb_borrow};
      assign reduced[32*limb +: 32] = less_q[limb] ? t_q[32*limb +: 32] : limb_diff;
    end
  endgenerate

  always @(posedge r_clk) begin
    r_q <= reduced;
  end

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
