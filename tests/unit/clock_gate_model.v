module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  reg enable_latch;

  // transparent while the clock is low, as the library cell
  always_latch begin
    if (!clk)
      enable_latch = enable | scan_en;
  end

  assign gated_clk = clk & enable_latch;

endmodule
