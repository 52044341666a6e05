# timing repair on the global routes
# cells only change size and threshold here: repair_design on these routes buffered 8,755 nets
# (8,236 of them within their limits, for what routing might add), which doubled the overflow
# that had lengthened them. Buffering only the nets over a limit fixed none of the sign-off's
# slew misses and cost 170 ps of setup and 46 ps of hold there
estimate_parasitics -global_routing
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
