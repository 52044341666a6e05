module reset4_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int MAX_ERRORS = 20;

  logic clk = 0;
  logic axil_clk = 0;
  logic rst_n;
  logic axil_rst_n;

  logic [127:0] s_axis_tdata = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic s_axis_tlast = 0;
  logic s_axis_tuser = 0;

  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1;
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

  // control outputs, every port but the two data buses
  wire [26:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bresp,
                         s_axil_bvalid, s_axil_arready, s_axil_rresp, s_axil_rvalid, scan_out};

  bit released = 0;
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $error("cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk)
    cycle++;

  // sampled shortly after every clock edge and every change
  always @(negedge clk or posedge clk or control)
    if (released) begin
      #0.1;
      if ($isunknown(control))
        fail($sformatf({"control outputs unknown: tready %b tvalid %b tlast %b awready %b wready %b bresp %b ",
                        "bvalid %b arready %b rresp %b rvalid %b scan_out %b"},
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bresp,
                       s_axil_bvalid, s_axil_arready, s_axil_rresp, s_axil_rvalid, scan_out));
    end

  always @(posedge axil_clk)
    if (released && s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata))
      fail($sformatf("s_axil_rdata %h with a read response valid", s_axil_rdata));

  // just before the next rising edge of axil_clk, where a handshake is judged
  task automatic axil_sample();
    @(posedge axil_clk);
    #1.3;
  endtask

  task automatic axil_after_edge();
    @(posedge axil_clk);
    #0.1;
  endtask

  task automatic read_register(input logic [11:0] address);
    int cycles;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    cycles = 0;
    axil_sample();
    while (s_axil_arready !== 1'b1 && cycles < 32) begin
      axil_sample();
      cycles++;
    end
    axil_after_edge();
    s_axil_arvalid = 0;
    #1.2;
    cycles = 0;
    while (s_axil_rvalid !== 1'b1 && cycles < 32) begin
      axil_sample();
      cycles++;
    end
    if (s_axil_rvalid !== 1'b1)
      fail($sformatf("read of %h not answered", address));
    $display("read %h: %h response %b", address, s_axil_rdata, s_axil_rresp);
    axil_after_edge();
    s_axil_rready = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    cycles = 0;
    axil_sample();
    while ((s_axil_awvalid || s_axil_wvalid) && cycles < 32) begin
      bit aw_taken;
      bit w_taken;
      aw_taken = s_axil_awready === 1'b1;
      w_taken = s_axil_wready === 1'b1;
      axil_after_edge();
      if (aw_taken)
        s_axil_awvalid = 0;
      if (w_taken)
        s_axil_wvalid = 0;
      #1.2;
      cycles++;
    end
    cycles = 0;
    while (s_axil_bvalid !== 1'b1 && cycles < 32) begin
      axil_sample();
      cycles++;
    end
    if (s_axil_bvalid !== 1'b1)
      fail($sformatf("write of %h not answered", address));
    $display("write %h: response %b", address, s_axil_bresp);
    axil_after_edge();
    s_axil_bready = 0;
  endtask

  // both resets from power-up, each at its minimum length
  initial begin
    rst_n = 0;
    axil_rst_n = 0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (2 * AXIL_RESET_CYCLES) @(negedge clk);
        axil_rst_n = 1;
      end
    join
    released = 1;
    $display("resets released at cycle %0d", cycle);

    repeat (40) @(negedge clk);
    for (int address = 0; address < 12'h24; address += 4)
      read_register(12'(address));
    write_register(12'h008, 32'h0000_0101);
    write_register(12'h00C, 32'h0000_0001);
    read_register(12'h008);
    read_register(12'h010);

    // a one-beat points packet, rejected as short, gives four all-zero results
    @(negedge clk);
    s_axis_tvalid = 1;
    s_axis_tlast = 1;
    do @(negedge clk); while (s_axis_tready !== 1'b1);
    @(negedge clk);
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    repeat (800) @(negedge clk);
    read_register(12'h010);
    read_register(12'h014);

    if (errors == 0)
      $display("RESET4 PASS");
    else
      $display("RESET4 FAIL: %0d errors", errors);
    $finish;
  end

endmodule
