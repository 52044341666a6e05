module tb_mle_lane;

`include "mle_lane_timing.vh"

  localparam MAX_PRODUCTS = 8192;
  localparam [15:0] NO_LOAD = 16'hffff;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [383:0] operand = '0;
  logic         load_a = 1'b0;
  logic         load_b = 1'b0;
  logic         start = 1'b0;
  wire  [383:0] result;
  wire          done;

  logic [383:0] vectors [0:4*MAX_PRODUCTS];
  longint       start_cycle [0:MAX_PRODUCTS-1];
  longint       a_cycle [0:MAX_PRODUCTS-1];
  longint       b_cycle [0:MAX_PRODUCTS-1];

  mle_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .operand(operand),
    .load_a(load_a),
    .load_b(load_b),
    .start(start),
    .result(result),
    .done(done)
  );

  always #5 clk = ~clk;

  string        vector_file;
  integer       count;
  integer       passed = 0;
  integer       failed = 0;
  integer       loading = 0;
  integer       starting = 0;
  integer       checking = 0;
  longint       cycle;
  longint       previous;
  longint       last_cycle;
  logic [383:0] control;
  logic [383:0] last_result;

  task automatic fail(input string message);
    failed = failed + 1;
    if (failed <= 10)
      $display("cycle %0d: %s", cycle, message);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "lane_vectors.hex";
    $readmemh(vector_file, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count > MAX_PRODUCTS)
      $fatal(1, "vector file %s holds no usable count", vector_file);

    // absolute cycles from the offsets of each control word
    previous = 0;
    for (int k = 0; k < count; k++) begin
      control = vectors[1+4*k+3];
      start_cycle[k] = previous + longint'(control[15:0]);
      a_cycle[k] = (control[31:16] == NO_LOAD) ? -1 : previous + longint'(control[31:16]);
      b_cycle[k] = (control[47:32] == NO_LOAD) ? -1 : previous + longint'(control[47:32]);
      previous = start_cycle[k];
    end
    last_cycle = previous + LANE_LATENCY + 20;

    repeat (20) @(posedge clk);
    #1 rst_n = 1'b1;
    last_result = result;

    for (cycle = 0; cycle < last_cycle; cycle++) begin
      // stimulus for this cycle
      operand = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      load_a = 1'b0;
      load_b = 1'b0;
      start = 1'b0;
      if (loading < count && a_cycle[loading] == cycle) begin
        load_a = 1'b1;
        operand = vectors[1+4*loading];
      end
      if (loading < count && b_cycle[loading] == cycle) begin
        load_b = 1'b1;
        operand = vectors[1+4*loading+1];
        if (load_a && vectors[1+4*loading] != vectors[1+4*loading+1])
          fail("a and b loads share a cycle");
      end
      if (starting < count && start_cycle[starting] == cycle) begin
        start = 1'b1;
        starting = starting + 1;
        loading = starting;
      end

      // result and done as seen in this cycle
      if (done) begin
        if (checking >= count || cycle != start_cycle[checking] + LANE_LATENCY) begin
          fail("unexpected done");
        end else begin
          if (result === vectors[1+4*checking+2])
            passed = passed + 1;
          else
            fail($sformatf("product %0d: got %h expected %h", checking, result, vectors[1+4*checking+2]));
        end
        checking = checking + 1;
      end else begin
        if (checking < count && cycle == start_cycle[checking] + LANE_LATENCY) begin
          fail($sformatf("product %0d: no done", checking));
          checking = checking + 1;
        end
        if (result !== last_result)
          fail("result changed without done");
      end
      last_result = result;

      @(posedge clk);
      #1;
    end

    if (checking != count)
      fail($sformatf("%0d products checked of %0d", checking, count));
    if (failed != 0) begin
      $display("mle_lane: %0d passed, %0d failed", passed, failed);
      $fatal(1, "mle_lane unit test failed");
    end
    $finish;
  end

  // the summary comes last, after the simulator's own line for $finish
  final begin
    if (failed == 0)
      $display("mle_lane: %0d passed, %0d failed", passed, failed);
  end

endmodule
