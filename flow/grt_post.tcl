# timing repair on the global routes
# setup is repaired by sizing only. The stock repair_design here buffered 8,755 nets (8,236 of them
# within their limits, for what routing might add), which doubled the overflow that had lengthened
# them, so only nets over a slew or load limit are buffered, with a tenth in hand
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_buffering -setup_margin 0 -repair_tns 100 -verbose
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose

# the whole route again, so that the guides and the last congestion report include the repaired
# cells
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(FLOW_DIR)/route_demand.tcl
