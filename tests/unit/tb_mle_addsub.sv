module tb_mle_addsub;

`include "mle_addsub_timing.vh"

  localparam MAX_OPS = 32768;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [383:0] operand_a = '0;
  logic [383:0] operand_b = '0;
  logic         load_a = 1'b0;
  logic         load_b = 1'b0;
  logic         go = 1'b0;
  logic [1:0]   op = 2'd0;
  wire  [383:0] result;
  wire          valid;

  logic [383:0] vectors [0:5*MAX_OPS];
  longint       go_cycle [0:MAX_OPS-1];
  longint       a_cycle [0:MAX_OPS-1];
  longint       b_cycle [0:MAX_OPS-1];

  mle_addsub dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .load_a(load_a),
    .load_b(load_b),
    .go(go),
    .op(op),
    .result(result),
    .valid(valid)
  );

  always #5 clk = ~clk;

  string        vector_file;
  integer       count;
  integer       passed = 0;
  integer       failed = 0;
  integer       loading = 0;
  integer       issuing = 0;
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
      vector_file = "addsub_vectors.hex";
    $readmemh(vector_file, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count > MAX_OPS)
      $fatal(1, "vector file %s holds no usable count", vector_file);

    // absolute cycles; a load offset counts back from the operation's own cycle
    previous = 0;
    for (int k = 0; k < count; k++) begin
      control = vectors[1+5*k+4];
      go_cycle[k] = previous + longint'(control[15:0]);
      a_cycle[k] = (control[31:16] == 0) ? -1 : go_cycle[k] - longint'(control[31:16]);
      b_cycle[k] = (control[47:32] == 0) ? -1 : go_cycle[k] - longint'(control[47:32]);
      previous = go_cycle[k];
    end
    last_cycle = previous + ADDSUB_LATENCY + 10;

    repeat (20) @(posedge clk);
    #1 rst_n = 1'b1;
    last_result = result;

    for (cycle = 0; cycle < last_cycle; cycle++) begin
      // stimulus for this cycle
      operand_a = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      operand_b = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      load_a = 1'b0;
      load_b = 1'b0;
      go = 1'b0;
      op = 2'($urandom);
      if (issuing < count && go_cycle[issuing] == cycle) begin
        go = 1'b1;
        op = vectors[1+5*issuing+2][1:0];
        issuing = issuing + 1;
        loading = issuing;
      end
      if (loading < count && a_cycle[loading] == cycle) begin
        load_a = 1'b1;
        operand_a = vectors[1+5*loading];
      end
      if (loading < count && b_cycle[loading] == cycle) begin
        load_b = 1'b1;
        operand_b = vectors[1+5*loading+1];
      end

      // result and valid as seen in this cycle
      if (valid) begin
        if (checking >= count || cycle != go_cycle[checking] + ADDSUB_LATENCY) begin
          fail("unexpected valid");
        end else begin
          if (result === vectors[1+5*checking+3])
            passed = passed + 1;
          else
            fail($sformatf("operation %0d op %0d: got %h expected %h", checking, vectors[1+5*checking+2][1:0], result, vectors[1+5*checking+3]));
        end
        checking = checking + 1;
      end else begin
        if (checking < count && cycle == go_cycle[checking] + ADDSUB_LATENCY) begin
          fail($sformatf("operation %0d: no valid", checking));
          checking = checking + 1;
        end
        if (result !== last_result)
          fail("result changed without valid");
      end
      last_result = result;

      @(posedge clk);
      #1;
    end

    if (checking != count)
      fail($sformatf("%0d operations checked of %0d", checking, count));
    if (failed != 0) begin
      $display("mle_addsub: %0d passed, %0d failed", passed, failed);
      $fatal(1, "mle_addsub unit test failed");
    end
    $finish;
  end

  // the summary comes last, after the simulator's own line for $finish
  final begin
    if (failed == 0)
      $display("mle_addsub: %0d passed, %0d failed", passed, failed);
  end

endmodule
