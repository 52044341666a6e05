module scan_tb;

`include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int RANDOM_EXTRA = 64;
  localparam int MAX_REPORTS = 4;

  logic clk = 0;
  logic axil_clk = 0;
  logic rst_n = 1;
  logic axil_rst_n = 1;

  logic [127:0] s_axis_tdata = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic s_axis_tlast = 0;
  logic s_axis_tuser = 0;

  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic m_axis_tlast;

  logic [11:0] s_axil_awaddr = 0;
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 0;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = 0;
  logic s_axil_arvalid = 0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 0;

  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  mle dut (.*);

  // clk at 709 ps; axil_clk rises with every second rising edge of clk
  initial begin
    #0.355;
    forever begin
      clk = 1;
      axil_clk = !axil_clk;
      #0.354;
      clk = 0;
      #0.355;
    end
  end

  bit shifting = 0;
  int errors = 0;
  int finished = 0;
  int mismatches [CHAINS];
  int arrival [CHAINS];
  int ones [CHAINS];

  // each chain shifts on its own clock. In cycle c (between its rising edges c-1 and c) the
  // chain takes pattern[c] and must show pattern[c - length] at scan_out, inverted where the
  // chain inverts. Both happen at the falling edge, away from the capturing edge
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int LENGTH = CHAIN_LENGTH[chain];
    localparam bit INVERTS = CHAIN_INVERTS[chain];
    localparam int WALK = 2 * LENGTH + RANDOM_EXTRA;
    localparam int CYCLES = WALK + LENGTH + 1;

    wire chain_clock = CHAIN_ON_AXIL_CLK[chain] ? axil_clk : clk;
    bit pattern [CYCLES];
    int cycle = 0;

    // random bits, then zeros to flush the chain, then a walking one
    initial begin
      mismatches[chain] = 0;
      arrival[chain] = -1;
      ones[chain] = 0;
      for (int c = 0; c < CYCLES; c++)
        pattern[c] = c < LENGTH + RANDOM_EXTRA ? 1'($urandom) : c == WALK;
    end

    always @(negedge chain_clock)
      if (shifting && cycle < CYCLES + LENGTH) begin
        if (cycle >= LENGTH) begin
          automatic logic expected = pattern[cycle - LENGTH] ^ INVERTS;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTS)
              $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        if (cycle >= WALK && (scan_out[chain] ^ INVERTS) === 1'b1) begin
          ones[chain]++;
          if (arrival[chain] < 0)
            arrival[chain] = cycle - WALK;
        end
        scan_in[chain] = cycle < CYCLES ? pattern[cycle] : 1'b0;
        cycle++;
        if (cycle == CYCLES + LENGTH)
          finished++;
      end
  end

  initial begin
    int longest;
    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;

    repeat (4) @(negedge clk);
    test_mode = 1;
    scan_en = 1;
    repeat (4) @(negedge clk);
    shifting = 1;
    fork
      wait (finished == CHAINS);
      begin
        repeat (2 * (3 * longest + RANDOM_EXTRA) + 100) @(negedge clk);
        $error("shift not finished: %0d of %0d chains done", finished, CHAINS);
        errors++;
      end
    join_any
    disable fork;
    shifting = 0;

    // scan_out is gated by test_mode
    test_mode = 0;
    repeat (4) begin
      @(negedge clk);
      if (scan_out !== 16'b0) begin
        $error("scan_out %b with test_mode low", scan_out);
        errors++;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops on %s, %s, %0d mismatches, walking one after %0d cycles (%0d seen)",
               chain, CHAIN_LENGTH[chain], CHAIN_ON_AXIL_CLK[chain] ? "axil_clk" : "clk",
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", mismatches[chain], arrival[chain], ones[chain]);
      if (mismatches[chain] > 0 || arrival[chain] != CHAIN_LENGTH[chain] || ones[chain] != 1)
        errors++;
    end

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
