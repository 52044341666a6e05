localparam ADDSUB_LATENCY = 3;
localparam [1:0] ADDSUB_ADD = 2'd0;
localparam [1:0] ADDSUB_SUB = 2'd1;
localparam [1:0] ADDSUB_NEG = 2'd2;
localparam [1:0] ADDSUB_MOV = 2'd3;
