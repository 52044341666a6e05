source /opt/signoff/sdc.tcl

# scan shift: the test controller holds test_mode high, which bypasses both reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# clocks
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axil_clk -period 10000 -waveform {0 5000} [get_ports axil_clk]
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

# every port, 3 ns each way
# in test mode both resets bypass their synchronizers and are driven by the tester like any other input
set core_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* test_mode scan_en scan_in* rst_n}]
set core_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* scan_out*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set axil_inputs [get_ports -filter "direction == input" {s_axil_* axil_rst_n}]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil -max 3000 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max 3000 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# resets
# In test mode each reset_sync passes its input straight to its output, and its two flops reach
# nothing but that mux (rtl/reset_sync.v) and sit on no scan chain, so their state is never used
# in shift. The release of their clears is left untimed, since the tester's reset edge has no
# relation to their clock here
set_false_path -hold -from [get_ports {rst_n axil_rst_n}] -to [get_cells {u_core_reset_sync.* u_axil_reset_sync.*}]
