source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 709 -waveform {0 354.5} [get_ports clk]
create_clock -name axil_clk -period 1418 -waveform {0 709} [get_ports axil_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has a typical view only, so its arcs get 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axil_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" s_axil_*]

set core [at_mean_arrival clk]
set axil [at_mean_arrival axil_clk]

# stream input, west
set stream_in_inputs [get_ports -filter "direction == input" s_axis_*]
set stream_in_outputs [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core -max 320 $stream_in_inputs
set_input_delay {*}$core -min 0 $stream_in_inputs
set_output_delay {*}$core -max 320 $stream_in_outputs
set_output_delay {*}$core -min 0 $stream_in_outputs

# stream output, east
set stream_out_inputs [get_ports -filter "direction == input" m_axis_*]
set stream_out_outputs [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$core -max 285 $stream_out_inputs
set_input_delay {*}$core -min 0 $stream_out_inputs
set_output_delay {*}$core -max 285 $stream_out_outputs
set_output_delay {*}$core -min 0 $stream_out_outputs

# register interface, west
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil -max 710 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max 710 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# test ports
# scan_en is static in both modes: sign-off holds it at 0 in func and at 1 in shift.
# The flow leaves it free only so that the shift paths get hold repair, and gives it no budget.
# scan_in reaches only the first scan input of each chain, which shifts at 10 ns, so it has none either
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 0 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 354 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# test_mode is free too and reaches the ready and valid outputs of both interfaces through the
# reset bypass; taken at an axil_clk edge, which is also a clk edge, every such path gets at
# least a clk period
set_input_delay {*}$axil -max 0 [get_ports test_mode]
set_input_delay {*}$axil -min 0 [get_ports test_mode]

# resets
# rst_n is asserted at any time and reaches only the clear pins of its reset_sync and the
# test-mode bypass, so its wire is bounded to one clk period instead of a port budget
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous assertion has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# rst_n reaches the ready and valid outputs through its reset_sync's clear, which drops them at
# an assertion that has no relation to any clock edge, and through the test-mode bypass, which the
# shift mode times at 10 ns; neither has a functional budget to meet
set_false_path -from [get_ports rst_n] -to [all_outputs]
# axil_rst_n likewise, bounded to one axil_clk period
set_max_delay 1418 -ignore_clock_latency -from [get_ports axil_rst_n]
# an asynchronous assertion has no hold relation to axil_clk
set_false_path -hold -from [get_ports axil_rst_n]
# the same holds for the bypass from axil_rst_n to the register interface's outputs
set_false_path -from [get_ports axil_rst_n] -to [all_outputs]
