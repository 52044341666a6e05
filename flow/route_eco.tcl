# timing ECO on the detailed routes
# The routes are extracted, and the cells that miss slew, load, setup or hold against them are
# mended. New cells and cells with a new footprint, place or pin net are legalized with every
# other cell held in place, and their nets, with every net that gained or lost a pin, are routed
# again. The margins cover the sign-off's own extraction, whose via resistances differ from the
# platform's
set block [ord::get_db_block]
set eco_setup_margin 15
set eco_hold_margin 2

# parasitics of the routes; a layout with shorts gets none and no ECO
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} eco_error]} {
  puts "eco: not run, the extraction refuses the routes ($eco_error)"
  return
}
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $eco_spef
read_spef $eco_spef
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# cells as routed: footprint, place and the net on each pin. A change of threshold voltage alone
# keeps the footprint and the pins, and needs no new wires
proc eco_signature {inst} {
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  set signature [list $footprint [$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend signature [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return $signature
}
set eco_before [dict create]
foreach inst [$block getInsts] {
  dict set eco_before [$inst getName] [list [eco_signature $inst] [$inst getPlacementStatus]]
}
set eco_pins [dict create]
foreach net [$block getNets] {
  dict set eco_pins [$net getName] [llength [$net getITerms]]
}
if {[info exists ::env(ECO_SETTINGS_TCL)]} {
  source $::env(ECO_SETTINGS_TCL)
}

# the registers that the slice script placed are fixed, which keeps repair from sizing them; they
# are freed for the repair and fixed again after it, and legalizing moves a resized one by a site
# or two, inside the slice check's 2 um
set eco_firm {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
    lappend eco_firm $inst
  }
}

# the rows beside the keep-out's halo carry the wires that pass the square, and new wires there
# left router faults: cells within 6 um of the halo and their nets are left as they are
set eco_guard {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set eco_guard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set eco_reach [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
set eco_near {}
if {[llength $eco_guard] == 4} {
  lassign $eco_guard guard_x1 guard_y1 guard_x2 guard_y2
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $guard_x1 - $eco_reach && [$box xMin] < $guard_x2 + $eco_reach &&
        [$box yMax] > $guard_y1 - $eco_reach && [$box yMin] < $guard_y2 + $eco_reach &&
        [[$inst getMaster] getType] eq "CORE"} {
      lappend eco_near [$inst getName]
    }
  }
}
if {[llength $eco_near] > 0} {
  set_dont_touch [get_cells $eco_near]
  set_dont_touch [get_nets -of_objects [get_cells $eco_near]]
}
puts "eco: [llength $eco_near] cells beside the keep-out left as they are"

# repair
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $eco_hold_margin -verbose
set_dont_use $::env(HOLD_CELLS)
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# legalize the new and changed cells, every other cell held where it is
set eco_changed {}
set eco_held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_before $name]} {
    lappend eco_changed $inst
    continue
  }
  lassign [dict get $eco_before $name] signature
  if {[eco_signature $inst] ne $signature} {
    lappend eco_changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend eco_held $inst
  }
}
detailed_placement
foreach inst $eco_held {
  $inst setPlacementStatus PLACED
}
foreach inst $eco_firm {
  $inst setPlacementStatus FIRM
}
global_connect
puts "eco: [llength $eco_changed] new or changed cells"

# the nets of those cells, and every net that gained or lost a pin, are routed again
set eco_nets [dict create]
foreach inst $eco_changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $eco_pins $name] || [dict get $eco_pins $name] != [llength [$net getITerms]])} {
    dict set eco_nets $name $net
  }
}
foreach net [dict values $eco_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $eco_nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
