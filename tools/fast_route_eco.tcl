# routed ECO of the speed grade
# Release 1.0's ECO (flow/route_eco.tcl) runs first: threshold swaps on the paths under 15 ps and on
# slew drivers, and slew drivers sized up. The paths that still miss then get the place-and-route
# tool's routed repair, which sizes, buffers and unbuffers on the extracted routes, routes the
# changed nets again, extracts again and takes back a round that ends worse. Its setup aim keeps
# 5 ps over the flow's extraction, which read 6 ps worse than the sign-off's on the grade's first
# layout (runs/fast_1.rst), and its hold aim 5 ps at the fast corner
source $::env(FLOW_DIR)/route_eco.tcl

set fast_cells_before [llength [[ord::get_db_block] getInsts]]
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_fast_eco_drc.rpt] $::env(DETAILED_ROUTE_ARGS)]
puts "fast eco: [expr {[llength [[ord::get_db_block] getInsts]] - $fast_cells_before}] cells more after the routed repair"
puts "fast eco: after the routed repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
