// bank address register to operand register, in clk cycles
localparam integer READ_LATENCY = 4;
