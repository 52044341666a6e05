kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# stream input, west
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# stream output, east
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# register interface, west
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# clock ports
[[timing.port]]
name = ["clk", "axil_clk"]
driver = "BUFx4_ASAP7_75t_R"

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained throughput: one loop step for a batch of four in 190,000 / lanes cycles
[[goal]]
figure = "lane_cycles_per_step"
value = "bench_step_cycles * bench_lanes"
max = 190000

# outline fixed at RTL freeze: a 1.5:1 rectangle at 62% starting utilization of the frozen
# synthesis (38,356.3 um2 of cells and macros), 304.67 x 203.04 um on the row and site grid
[[goal]]
figure = "die_area_um2"
min = 61800
max = 61920
