export DESIGN_NAME = mle
export DESIGN_NICKNAME = mle
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR
export SDC_FILE = $(FLOW_DIR)/../constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# libraries and corners
# LVT first, so that taps, fillers and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# cells
# the platform bars every xp cell; DFFHQx4 has no scan twin and negative-edge flops are not used.
# The HB delay cells stay barred here, since setup repair takes them for buffers, and
# cts_post.tcl and grt_post.tcl free them for hold repair alone (the SRAM inputs need 50 ps of
# hold). Clock gates are free to be sized: the wrapper's ICGx1 (RVT) heads every gated branch of
# the tree
export override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL*
export HOLD_CELLS = HB*_ASAP7*

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FLOOR_UTILIZATION = 0.62
# 304.67 x 203.04 um, from the netlist frozen at 293c931 (sites and rows)
export FROZEN_OUTLINE = 5642 752
export FLOOR_ASPECT = 1.5
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_open.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/slice_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
# cells fill under half of the free rows, but the field's wires, not its cells, set the
# congestion: each step of spreading (0.80, 0.70, 0.62) lengthened the read buses and the units'
# own nets and raised the overflow of a global route on the placement (about 90k, 125k, 250k)
export PLACE_DENSITY = 0.80
# timing weights pulled the read buses and the units' logic apart and nearly doubled that
# overflow; the setup misses that remain come from the detours of the routes, not from logic
export GPL_TIMING_DRIVEN = 0

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the tree builder trades skew for slack unless bounded; the bound is the port-register skew
# that sign-off allows, and the slew aim keeps the 60 ps clock-pin limit (typical) at SS.
# A gated register of a lane spans the whole column, so its clock gate may be copied where the
# tree needs it
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L" -max_skew 30 -max_slew 60 -clone_clock_gates
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_eco.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
# the stock repair at this stage is replaced by grt_post.tcl, which buffers nothing
export SKIP_INCREMENTAL_REPAIR = 1
# the router keeps going and writes its database when tracks run short, so that every run reaches
# the overflow, slack and cell figures; detailed routing runs on its guides all the same, within
# the time limit that tools/pnr.mk gives it, and leaves what it cannot mend as violations
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
