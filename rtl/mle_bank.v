module mle_bank (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         core_valid,
  input  wire         core_write,
  input  wire [7:0]   core_addr,
  input  wire         host_valid,
  input  wire         host_write,
  input  wire [7:0]   host_addr,
  input  wire [383:0] wdata,

  output wire [383:0] rdata
);

  localparam MACROS = 3;
  localparam WIDTH = 128;

  wire       request = core_valid | host_valid;
  wire       write = (core_valid & core_write) | (host_valid & host_write);
  wire [7:0] addr = ({8{core_valid}} & core_addr) | ({8{host_valid}} & host_addr);

  genvar i;
  generate
    for (i = 0; i < MACROS; i = i + 1) begin : g_macro
      reg             ce_q;
      reg             we_q;
      reg [7:0]       addr_q;
      reg [WIDTH-1:0] wdata_q;
      reg             read_q;
      reg [WIDTH-1:0] rdata_q;
      wire [WIDTH-1:0] macro_rdata;
      wire            wdata_clk;
      wire            rdata_clk;

      // pin registers, one set for each macro
      always @(posedge clk) begin
        if (!rst_n) begin
          ce_q <= 1'b0;
          we_q <= 1'b0;
          read_q <= 1'b0;
        end else begin
          ce_q <= request;
          we_q <= write;
          read_q <= ce_q & ~we_q;
        end
      end

      always @(posedge clk) begin
        addr_q <= addr;
      end

      clock_gate u_wdata_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk)
      );

      always @(posedge wdata_clk) begin
        wdata_q <= wdata[WIDTH*i +: WIDTH];
      end

      sram_256x128 u_sram (
        .clk   (clk),
        .ce    (ce_q),
        .we    (we_q),
        .addr  (addr_q),
        .wdata (wdata_q),
        .rdata (macro_rdata)
      );

      // bank read register, loaded the cycle after a read
      clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (read_q),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
      );

      always @(posedge rdata_clk) begin
        rdata_q <= macro_rdata;
      end

      assign rdata[WIDTH*i +: WIDTH] = rdata_q;
    end
  endgenerate

  // checks start at the second clock edge that samples the reset: the power-up state is
  // arbitrary, and only from the second edge on do all reset distribution registers agree
  reg checking = 1'b0;

  initial begin
    @(posedge clk iff !rst_n);
    @(posedge clk iff !rst_n);
    checking = 1'b1;
  end

  // one request per bank and cycle
  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(core_valid && host_valid))
        else $error("bank: core and host request in the same cycle");
    end
  end

endmodule
