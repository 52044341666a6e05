create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_load 4 [get_ports y]
set_input_delay -clock clk -max 320 [get_ports a]
set_input_delay -clock clk -min 0 [get_ports a]
set_output_delay -clock clk -max 285 [get_ports y]
set_output_delay -clock clk -min 0 [get_ports y]
