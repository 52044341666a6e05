`timescale 1ns/1ps

module tb_reset_clock;

  reg clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  reg  rst_n_in;
  reg  test_mode;
  wire rst_n_out;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  reg  enable;
  reg  scan_en;
  wire gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  int gated_edges;

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  task automatic gated_count(input bit enable_value, input bit scan_value, input int expected, input string what);
    int start;
    @(negedge clk);
    enable = enable_value;
    scan_en = scan_value;
    start = gated_edges;
    repeat (8) @(negedge clk);
    check(gated_edges - start == expected, $sformatf("%s: %0d gated edges", what, gated_edges - start));
  endtask

  initial begin
    gated_edges = 0;
    rst_n_in = 1'b0;
    test_mode = 1'b0;
    enable = 1'b0;
    scan_en = 1'b0;

    // assertion is immediate, release takes two edges
    repeat (3) @(posedge clk);
    check(!rst_n_out, "held in reset");
    @(negedge clk);
    rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    check(!rst_n_out, "released after one edge");
    @(posedge clk);
    #1;
    check(rst_n_out, "not released after two edges");
    #2;
    rst_n_in = 1'b0;
    #1;
    check(!rst_n_out, "assertion waited for an edge");
    @(negedge clk);
    rst_n_in = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check(rst_n_out, "second release");

    // bypass in test mode
    test_mode = 1'b1;
    rst_n_in = 1'b0;
    #1;
    check(!rst_n_out, "bypass low");
    @(posedge clk);
    #1;
    rst_n_in = 1'b1;
    #1;
    check(rst_n_out, "bypass high without an edge");
    test_mode = 1'b0;
    #1;
    check(!rst_n_out, "synchronizer released during bypass");
    repeat (2) @(posedge clk);
    #1;
    check(rst_n_out, "synchronizer output after bypass");

    // clock gate
    gated_count(1'b0, 1'b0, 0, "disabled");
    gated_count(1'b1, 1'b0, 8, "enabled");
    gated_count(1'b0, 1'b1, 8, "scan enable");
    gated_count(1'b0, 1'b0, 0, "disabled again");

    // an enable that changes while clk is high acts from the next edge
    @(posedge clk);
    #1;
    enable = 1'b1;
    #2;
    check(!gated_clk, "gated clock rose inside a high phase");
    @(posedge clk);
    #1;
    check(gated_clk, "gated clock missing after enable");
    enable = 1'b0;
    #2;
    check(gated_clk, "gated clock cut inside a high phase");
    @(negedge clk);
    #1;
    check(!gated_clk, "gated clock high in a low phase");
    @(posedge clk);
    #1;
    check(!gated_clk, "gated clock after disable");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
