# floorplan of the speed grade: release 1.0's (flow/floorplan.tcl), then the place-and-route
# tool's price of speed, which the database keeps for every later stage
# The repairs price 1 % of the period at 1.1 to 2.5 % of cell area by default, and each stage of
# the grade's first run ended its setup repair with room to spare (about 17,000 um2 free, as much
# as the cells take) while the clock was missed. The outline is fixed, so area inside it costs
# only cells and leakage: 1 % of the period is priced at 10 % of area instead, the low end of
# what the tool gives for a core with room (runs/fast_1.rst)
source $::env(FLOW_DIR)/floorplan.tcl
set_opt_config -area_per_period 10
report_opt_config
