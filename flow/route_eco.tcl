# timing ECO on the detailed routes
# The routes are extracted, and the cells on paths that miss setup, and the drivers of pins that
# miss the slew limit, change threshold voltage only. That keeps every footprint, pin and wire,
# so nothing is placed or routed again: earlier ECOs that added or resized cells left router
# faults beside the keep-out. The margins cover the sign-off's own extraction, whose via
# resistances differ from the platform's
set block [ord::get_db_block]
set eco_setup_margin 15
set eco_slew_margin 0.05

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

# cells as routed: footprint, place and the net on each pin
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
  dict set eco_before [$inst getName] [list [eco_signature $inst] [[$inst getMaster] getName]]
}

# setup
# every logic cell on a path under the margin takes the low threshold of its own footprint;
# the repair's own threshold swaps also took cells of another size
proc eco_faster {inst} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isSequential] || [string match ICG* [$master getName]] ||
      ![regsub {_(L|R)$} [$master getName] {_SL} faster]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $faster]
  return 1
}
for {set round 1} {$round <= 10} {incr round} {
  set eco_paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  set changed 0
  foreach path_end $eco_paths {
    foreach pin [[$path_end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL"} {
        incr changed [eco_faster [$db_pin getInst]]
      }
    }
  }
  puts "eco: round $round, [llength $eco_paths] ends under $eco_setup_margin ps, $changed cells to the low threshold"
  if {$changed == 0} {
    break
  }
}

# slew
# a pin near the kit's 320 ps limit gets a low-threshold driver, which sharpens the edge on the
# same wire
set eco_slew_aim 300
set_max_transition $eco_slew_aim [current_design]
set eco_report $::env(REPORTS_DIR)/5_route_eco_slew.rpt
report_check_types -max_slew -violators > $eco_report
set_max_transition 320 [current_design]
set eco_swapped 0
set eco_file [open $eco_report]
foreach line [split [read $eco_file] "\n"] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins [lindex $line 0]]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![$inst isDoNotTouch] && [regsub {_(L|R)$} [[$inst getMaster] getName] {_SL} faster]} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      incr eco_swapped
    }
  }
}
close $eco_file
puts "eco: $eco_swapped slew drivers changed to the low threshold"

# slew, by size
# a driver still over the limit takes the next drive strength. That cell alone is legalized,
# every other held in place, and its nets alone are routed again
set eco_report $::env(REPORTS_DIR)/5_route_eco_slew_left.rpt
report_check_types -max_slew -violators > $eco_report
set eco_resize [dict create]
set eco_file [open $eco_report]
foreach line [split [read $eco_file] "\n"] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins [lindex $line 0]]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {[$inst isDoNotTouch] ||
        ![regexp {^(.+)x([0-9]+)(p[0-9]+)?_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base strength fraction flavour]} {
      continue
    }
    set best {}
    foreach cell [get_lib_cells -quiet */${base}x*_$flavour] {
      set name [get_name $cell]
      if {[regexp "^${base}x(\[0-9\]+)_$flavour\$" $name -> size] && $size > $strength &&
          ($best eq {} || $size < [lindex $best 0])} {
        set best [list $size $name]
      }
    }
    if {$best ne {}} {
      dict set eco_resize [$inst getName] [lindex $best 1]
    }
  }
}
close $eco_file
if {[dict size $eco_resize] > 0} {
  global_route -start_incremental
  set eco_held {}
  foreach inst [$block getInsts] {
    if {![dict exists $eco_resize [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend eco_held $inst
    }
  }
  set eco_nets [dict create]
  dict for {name master} $eco_resize {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set eco_nets [$net getName] $net
      }
    }
  }
  detailed_placement
  foreach inst $eco_held {
    $inst setPlacementStatus PLACED
  }
  foreach net [dict values $eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
puts "eco: [dict size $eco_resize] slew drivers sized up, their nets routed again"

# every cell but those keeps its footprint, place and nets
set eco_vt 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_before $name]} {
    utl::error FLW 950 "eco: new cell $name"
  }
  lassign [dict get $eco_before $name] signature master
  if {![dict exists $eco_resize $name] && [eco_signature $inst] ne $signature} {
    utl::error FLW 951 "eco: $name changed more than its threshold voltage: $signature -> [eco_signature $inst]"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr eco_vt
  }
}
if {[llength [$block getInsts]] != [dict size $eco_before]} {
  utl::error FLW 952 "eco: cells were removed"
}
puts "eco: $eco_vt cells changed threshold voltage"
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
