# routed ECO of the speed grade
# Release 1.0's ECO (flow/route_eco.tcl) runs first: threshold swaps on the paths under 15 ps and on
# slew drivers, and slew drivers sized up. The paths that still miss then get the place-and-route
# tool's routed repair, which sizes, buffers and unbuffers on the extracted routes, routes the
# changed nets again, extracts again and takes back a round that ends worse. Its setup aim keeps
# 5 ps over the flow's extraction, which read 6 ps worse than the sign-off's on the grade's first
# layout (runs/fast_1.rst)
set block [ord::get_db_block]

# the clock tree keeps its cells through both: release 1.0's swaps take every cell of a failing
# path to the low threshold, the launch clock's buffers too, and on the grade's first layout that
# moved port registers up to 58 ps off the mean latency and clocked SRAMs after their input
# registers
set fast_clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend fast_clock_cells $inst
    }
  }
}
puts "fast eco: [llength $fast_clock_cells] clock tree cells held"

source $::env(FLOW_DIR)/route_eco.tcl

# slews aim 20 ps under the limit, for the sign-off's extraction; hold keeps the flow's margin
set fast_cells_before [llength [$block getInsts]]
set_max_transition 300 [current_design]
repair_routed_timing -setup_margin 5 -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_fast_eco_drc.rpt] $::env(DETAILED_ROUTE_ARGS)]
set_max_transition 320 [current_design]
foreach inst $fast_clock_cells {
  $inst setDoNotTouch 0
}
puts "fast eco: [expr {[llength [$block getInsts]] - $fast_cells_before}] cells more after the routed repair"
puts "fast eco: after the routed repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
