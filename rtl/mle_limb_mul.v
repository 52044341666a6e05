module mle_limb_mul (
  input  wire        clk,
  input  wire [31:0] x,
  input  wire [31:0] y,
  output wire [63:0] product
);

  // rows left after each level of 3:2 compression: 32, 22, 15, 10, 7, 5, 4
  localparam LEVELS = 6;

  function integer row_count;
    input integer level;
    integer count;
    integer step;
    begin
      count = 32;
      for (step = 0; step < level; step = step + 1)
        count = 2 * (count / 3) + count % 3;
      row_count = count;
    end
  endfunction

  // full adders on whole rows; bits above 63 are dropped, which is exact as the product fits
  function [127:0] compress;
    input [63:0] first;
    input [63:0] second;
    input [63:0] third;
    begin
      compress[63:0] = first ^ second ^ third;
      compress[127:64] = ((first & second) | (first & third) | (second & third)) << 1;
    end
  endfunction

  // sklansky prefix: group generate (low half) and propagate (high half) of bits 0..k
  function [127:0] prefix;
    input [63:0] generate_bits;
    input [63:0] propagate_bits;
    integer span;
    integer k;
    begin
      prefix = {propagate_bits, generate_bits};
      for (span = 1; span < 64; span = span * 2)
        for (k = 0; k < 64; k = k + 1)
          if ((k & span) != 0) begin
            prefix[k] = prefix[k] | (prefix[64+k] & prefix[(k & ~(span - 1)) - 1]);
            prefix[64+k] = prefix[64+k] & prefix[64+(k & ~(span - 1)) - 1];
          end
    end
  endfunction

  // the carry out of bit 63 is dropped, as in compress
  // verilator lint_off UNUSEDSIGNAL
  function [63:0] sum;
    input [63:0] first;
    input [63:0] second;
    reg   [127:0] groups;
    begin
      groups = prefix(first & second, first ^ second);
      sum = first ^ second ^ {groups[62:0], 1'b0};
    end
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // bits of the four remaining rows that can be set; the others are always zero
  localparam ROW0_LOW = 0;
  localparam ROW0_HIGH = 62;
  localparam ROW1_LOW = 7;
  localparam ROW1_HIGH = 55;
  localparam ROW2_LOW = 22;
  localparam ROW2_HIGH = 60;
  localparam ROW3_LOW = 31;
  localparam ROW3_HIGH = 62;

  reg [ROW0_HIGH:ROW0_LOW] row0_q;
  reg [ROW1_HIGH:ROW1_LOW] row1_q;
  reg [ROW2_HIGH:ROW2_LOW] row2_q;
  reg [ROW3_HIGH:ROW3_LOW] row3_q;
  reg [63:0]               product_q;

  // partial products, then the compression tree
  genvar level;
  genvar row;

  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
      wire [63:0] rows [0:row_count(level)-1];
      for (row = 0; row < row_count(level); row = row + 1) begin : g_row
        if (level == 0) begin : g_partial
          assign rows[row] = y[row] ? ({32'd0, x} << row) : 64'd0;
        end else if (row < 2 * (row_count(level - 1) / 3)) begin : g_adder
          wire [127:0] pair = compress(g_level[level-1].rows[3*(row/2)], g_level[level-1].rows[3*(row/2)+1], g_level[level-1].rows[3*(row/2)+2]);
          assign rows[row] = (row % 2 == 1) ? pair[127:64] : pair[63:0];
        end else begin : g_pass
          assign rows[row] = g_level[level-1].rows[row + row_count(level - 1) / 3];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    row0_q <= g_level[LEVELS].rows[0][ROW0_HIGH:ROW0_LOW];
    row1_q <= g_level[LEVELS].rows[1][ROW1_HIGH:ROW1_LOW];
    row2_q <= g_level[LEVELS].rows[2][ROW2_HIGH:ROW2_LOW];
    row3_q <= g_level[LEVELS].rows[3][ROW3_HIGH:ROW3_LOW];
  end

  // final sum: two levels of 3:2, then the carry network
  wire [127:0] merged = compress({1'b0, row0_q}, {8'd0, row1_q, 7'd0}, {3'd0, row2_q, 22'd0});
  wire [127:0] final_rows = compress(merged[63:0], merged[127:64], {1'b0, row3_q, 31'd0});

  always @(posedge clk) begin
    product_q <= sum(final_rows[63:0], final_rows[127:64]);
  end

  // dropped row bits
  always @(posedge clk) begin
    assert (g_level[LEVELS].rows[0][63] == 1'b0);
    assert ({g_level[LEVELS].rows[1][63:56], g_level[LEVELS].rows[1][6:0]} == 15'd0);
    assert ({g_level[LEVELS].rows[2][63:61], g_level[LEVELS].rows[2][21:0]} == 25'd0);
    assert ({g_level[LEVELS].rows[3][63], g_level[LEVELS].rows[3][30:0]} == 32'd0);
  end

  assign product = product_q;

endmodule
