# metal-only trial on the spare cells of a routed layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_trial_start.odb 5_trial_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set summary {}
proc note {line} {
  puts "trial: $line"
  lappend ::summary $line
}

source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

# pin changes
# spares and their tie nets are dont_touch, which bars any change of their pins, so the flag is
# lifted around each change and set again
set touched [dict create]
set reconnected 0
set moved 0
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] $old
    incr ::moved
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  incr ::reconnected
}

proc chain_pins {master} {
  switch -glob [$master getName] {
    SDFH* {return {D QN}}
    ICG* {return {ENA GCLK}}
    INV* - BUF* {return {A Y}}
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return [list [$mterm getName] Y]
    }
  }
}

# chains
# the last cell of a group drives the first, so that every output has a load. The group's flops
# and clock gate break the ring for timing
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> number] && ![string match TIE* [[$inst getMaster] getName]]} {
    dict lappend groups $number $inst
  }
}
set created 0
dict for {number insts} $groups {
  set insts [lmap inst_name [lsort -dictionary [lmap inst $insts {$inst getName}]] {$block findInst $inst_name}]
  set sequential 0
  foreach inst $insts {
    incr sequential [[$inst getMaster] isSequential]
  }
  if {$sequential == 0} {
    utl::error FLW 970 "trial: spare_g$number has no flop or clock gate to break its ring"
  }
  set count [llength $insts]
  for {set k 1} {$k <= $count} {incr k} {
    set driver [lindex $insts [expr {$k - 1}]]
    set load [lindex $insts [expr {$k % $count}]]
    set net [odb::dbNet_create $block trial_g${number}_$k]
    incr created
    reconnect [$driver findITerm [lindex [chain_pins [$driver getMaster]] 1]] $net
    reconnect [$load findITerm [lindex [chain_pins [$load getMaster]] 0]] $net
    $net setDoNotTouch 1
  }
}

# clocked flop
# the nearest leaf of the clock with no clock gate between it and the port, measured to the
# clock pins of its flops and clock gates
proc ungated {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set port $::env(TRIAL_CLOCK)
set leaf_state [dict create]
set clocked {}
foreach flop_name $::env(TRIAL_FLOPS) {
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL"} {
    utl::error FLW 971 "trial: no instance $flop_name"
  }
  set clock_pin [$flop findITerm CLK]
  lassign [pin_xy $clock_pin] flop_x flop_y
  set best {}
  foreach inst [$block getInsts] {
    set sink [$inst findITerm CLK]
    if {$sink eq "NULL" || [string match spare_* [$inst getName]] || [set net [$sink getNet]] eq "NULL"} continue
    if {![dict exists $leaf_state [$net getName]]} {
      dict set leaf_state [$net getName] [ungated $net $port]
    }
    if {![dict get $leaf_state [$net getName]]} continue
    lassign [pin_xy $sink] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net $inst]
    }
  }
  if {$best eq {}} {
    utl::error FLW 972 "trial: no leaf of $port without a clock gate"
  }
  lassign $best distance leaf neighbour
  set leaf_sinks 0
  foreach iterm [$leaf getITerms] {
    incr leaf_sinks [$iterm isInputSignal]
  }
  set ungated_leaves [tcl::mathop::+ {*}[dict values $leaf_state]]
  reconnect $clock_pin $leaf
  note "[$flop getName] CLK on [$leaf getName], [format %.2f [expr {double($distance) / $units}]] um from the CLK of [$neighbour getName], $leaf_sinks sinks before the flop ($ungated_leaves of the [dict size $leaf_state] nets on clock pins are ungated leaves of $port)"
  lappend clocked [list $flop $neighbour]
}
global_connect

# routing of the changed nets
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_start [clock milliseconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_trial_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# router figures
note "nets created $created, pins reconnected $reconnected ($moved of them taken off a net), nets rerouted [dict size $touched]"
set violations [dict create]
set drc_errors 0
set drc_file [open $::env(REPORTS_DIR)/5_trial_drc.rpt]
while {[gets $drc_file line] >= 0} {
  if {[regexp {^violation type: (.*)} $line -> type]} {
    incr drc_errors
  } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
    dict incr violations "$type on $layer"
  }
}
close $drc_file
set kinds [lmap {kind count} $violations {string cat "$count $kind"}]
note "router violations $drc_errors[expr {$drc_errors > 0 ? " ([join $kinds {, }])" : ""}]"
note "detailed route [format %.1f $route_seconds] s wall"

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
note "nets without a wire [llength $unrouted][expr {[llength $unrouted] > 0 ? " ([join [lrange $unrouted 0 9] {, }])" : ""}]"
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_trial_antennas.log]
note "antenna nets $antenna_nets"

# parasitics
# the extraction refuses routes with shorts, and the global routes then stand in
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} extract_error]} {
  estimate_parasitics -global_routing
  note "parasitics from global routes, since the extraction failed: $extract_error"
} else {
  set spef $::env(OBJECTS_DIR)/5_trial.spef
  write_spef $spef
  read_spef $spef
  note "parasitics extracted from the detailed routes"
}

# timing of the flops
# each report goes to a scratch file first, so that its figures can be read back for the summary
set paths_text {}
proc capture {label args} {
  set scratch $::env(OBJECTS_DIR)/5_trial_check.rpt
  {*}$args > $scratch
  set file [open $scratch]
  set text [read $file]
  close $file
  append ::paths_text "$label\n\n$text\n"
  return $text
}
proc check {label args} {
  set text [capture $label report_checks {*}$args -format full_clock_expanded -fields {slew cap} -digits 1]
  if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack state]} {
    return "$slack ps ([string tolower $state])"
  }
  set text [capture "$label, unconstrained" report_checks {*}$args -unconstrained -format full_clock_expanded -digits 1]
  if {[regexp {Endpoint: (\S+).*\n\s*(-?[0-9.]+)\s+data arrival time} $text -> endpoint time]} {
    return "no timed path, arrives unconstrained at $endpoint at $time ps"
  }
  return "no timed path"
}
proc arrival {pin side} {
  return [get_property [get_pins $pin] arrival_${side}_rise]
}
foreach entry $clocked {
  lassign $entry flop neighbour
  set name [$flop getName]
  note "$name D setup (slow): [check "setup to $name/D" -path_delay max -corner slow -to $name/D]"
  note "$name D hold (fast): [check "hold to $name/D" -path_delay min -corner fast -to $name/D]"
  note "$name QN setup (slow): [check "setup from $name/QN" -path_delay max -corner slow -through $name/QN]"
  note "$name QN hold (fast): [check "hold from $name/QN" -path_delay min -corner fast -through $name/QN]"

  # a pin that the timer holds constant has no timed path, so the logic values are kept too
  set values {}
  foreach pin {D QN} {
    set text [capture "logic value of $name/$pin" report_constant [get_pins $name/$pin]]
    regexp -line "^$pin (\\S+)" $text -> value
    lappend values "$pin $value"
  }
  note "$name logic values [join $values {, }] (X is not constant)"

  set other [$neighbour getName]
  foreach pin [list $name/CLK $other/CLK] {
    capture "clock to $pin, late" report_path -max -format full_clock_expanded -digits 1 [get_pins $pin] rise
    foreach corner {slow fast} {
      capture "clock arrival at $pin, $corner (early:late)" report_arrival -scene $corner -digits 1 [get_pins $pin]
    }
  }
  set late [arrival $name/CLK max]
  set early [arrival $name/CLK min]
  set other_late [arrival $other/CLK max]
  set other_early [arrival $other/CLK min]
  note [format "clock at %s/CLK %.1f ps late (slow), %.1f ps early (fast); at %s/CLK %.1f and %.1f ps; difference %+.1f and %+.1f ps" \
    $name $late $early $other $other_late $other_early [expr {$late - $other_late}] [expr {$early - $other_early}]]
}
foreach corner {slow fast} {
  capture "latency of $port, $corner" report_clock_latency -clock $port -corner $corner -digits 1
}

set report [open $::env(TRIAL_REPORT) w]
puts $report [join $summary \n]
puts $report ""
puts $report $paths_text
close $report
