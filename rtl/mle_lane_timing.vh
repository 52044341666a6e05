localparam LANE_LATENCY = 294;
localparam LANE_HOLD = 277;
localparam LANE_INTERVAL = 289;
