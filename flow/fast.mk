# speed grade 1.5 GHz: release 1.0's settings, and what the grade changes
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the grade's floorplan hook adds the place-and-route tool's price of speed to release 1.0's, and
# its routed ECO follows release 1.0's; both hooks name that tool's own commands, so they are kept
# with its other scripts
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/../tools/fast_floorplan.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/../tools/fast_route_eco.tcl
