module mle_fp2_group (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire [1151:0] operand,
  input  wire [2:0]    load_a,
  input  wire [2:0]    load_b,
  input  wire [2:0]    start,
  output wire [1151:0] result,
  output wire [2:0]    done
);

  mle_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .operand(operand[383:0]),
    .load_a(load_a[0]),
    .load_b(load_b[0]),
    .start(start[0]),
    .result(result[383:0]),
    .done(done[0])
  );

  mle_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .operand(operand[767:384]),
    .load_a(load_a[1]),
    .load_b(load_b[1]),
    .start(start[1]),
    .result(result[767:384]),
    .done(done[1])
  );

  mle_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .operand(operand[1151:768]),
    .load_a(load_a[2]),
    .load_b(load_b[2]),
    .start(start[2]),
    .result(result[1151:768]),
    .done(done[2])
  );

endmodule
