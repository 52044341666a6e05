# speed grade 1.5 GHz: release 1.0's settings, and what the grade changes
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the place-and-route tool's settings for the grade, and its routed ECO after release 1.0's
include $(FLOW_DIR)/../tools/fast_pnr.mk
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/../tools/fast_route_eco.tcl
