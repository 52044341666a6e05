# metal-only change on the spare cells of a routed layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco2_start.odb 5_eco2_start.sdc
set_propagated_clock [all_clocks]
source $::env(ECO2_CHANGES)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(ECO2_REPORT) w]
proc note {line} {
  puts "eco2: $line"
  puts $::report $line
}

# register and gate lookup
# a register keeps its RTL name with the suffix that synthesis gives its kind of flop
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[$inst getName] eq $name || [string match "${name}\$*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 980 "eco2: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc qn_net {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 981 "eco2: $name has no QN net"
  }
  return $net
}

# the gates that a net reaches, through buffers
proc reached {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend gates {*}[reached [[$inst findITerm Y] getNet]]
    } else {
      lappend gates [$inst getName]
    }
  }
  return $gates
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 982 "eco2: [$inst getName] has no output"
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# spares and their tie nets are dont_touch, which bars any change of their pins, so the flag is
# lifted around each change and set again
set touched [dict create]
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
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# wires of the start, to count the nets that the router touches
set start_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set start_wires [$net getName] [list [$wire getLength] [$wire count]]
  }
}

source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

set used {}
set timed {}
set shown {}
foreach change $eco2_changes {
  lassign $change name inputs extra master

  # the gate whose inputs are the listed registers' QN, and its output net
  set common [lsort -unique [reached [qn_net [lindex $inputs 0]]]]
  foreach input [lrange $inputs 1 end] {
    set gates [reached [qn_net $input]]
    set common [lmap gate $common {
      if {$gate ni $gates} continue
      set gate
    }]
  }
  if {[llength $common] != 1} {
    utl::error FLW 983 "eco2: $name: [llength $common] gates take all of $inputs ($common)"
  }
  set gate [$block findInst [lindex $common 0]]
  set out [output_term $gate]
  set term_net [$out getNet]
  set loads {}
  foreach iterm [$term_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set extra_net [qn_net $extra]

  # the nearest unused spare of the master to the gate, its loads and the new input's flop
  set points [list [pin_xy $out] [pin_xy [[register $extra] findITerm QN]]]
  foreach load $loads {
    lappend points [pin_xy $load]
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master || [$inst getName] in $used} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    lassign [pin_xy [$inst findITerm Y]] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    utl::error FLW 984 "eco2: $name: no unused $master among the spares"
  }
  lassign $best distance spare
  lappend used [$spare getName]

  # the spare takes the gate's output and the new input, and drives the old loads
  set new_net [odb::dbNet_create $block eco2_$name]
  reconnect [$spare findITerm A] $term_net
  reconnect [$spare findITerm B] $extra_net
  reconnect [$spare findITerm Y] $new_net
  foreach load $loads {
    reconnect $load $new_net
  }
  note "$name: [$spare getName] ($master) [format %.2f [expr {double($distance) / $units}]] um from the centre of its pins, A on [$term_net getName] from [$gate getName] ([[$gate getMaster] getName]), B on [$extra_net getName] from the QN of [[register $extra] getName], Y on [$new_net getName] to [join [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}] {, }]"
  lappend timed [list $name [$spare getName]]
  lappend shown [$spare getName] [$gate getName] [[register $extra] getName] {*}[lmap load $loads {[$load getInst] getName}]
}
global_connect

# routing of the changed nets; fill stays, since no cell moves
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco2_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
global_connect
check_placement -verbose

# figures
set changed 0
set changed_clock 0
foreach net [$block getNets] {
  if {![dict exists $start_wires [$net getName]]} continue
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? {0 0} : [list [$wire getLength] [$wire count]]}]
  if {$now ne [dict get $start_wires [$net getName]]} {
    incr changed
    if {[$net getSigType] eq "CLOCK"} {
      incr changed_clock
    }
  }
}
set drc_file [open $::env(REPORTS_DIR)/5_eco2_drc.rpt]
set drc_errors [regexp -all -line {violation type} [read $drc_file]]
close $drc_file
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_eco2_antennas.log]
note "spare cells used [llength $used], nets created [llength $eco2_changes], nets with pin changes [dict size $touched]"
note "start nets with other wires $changed, clock nets among them $changed_clock"
note "router violations $drc_errors, nets with antenna violations $antenna_nets"
set metrics [open $::env(LOG_DIR)/5_eco2.json w]
puts $metrics "{\"detailedroute__route__drc_errors\": $drc_errors, \"detailedroute__antenna__violating__nets\": $antenna_nets}"
close $metrics

# the changed nets for the run record, the spares used for the spare report, and the cells and region
# for the picture
set names [open $::env(ECO2_REPORT_DIR)/eco2_nets.txt w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names
set names [open $::env(ECO2_REPORT_DIR)/eco2_spares.txt w]
puts $names [join $used " "]
close $names
set names [open $::env(ECO2_REPORT_DIR)/eco2_cells.txt w]
puts $names [join [lmap name $shown {string map {$ \\$} $name}] " "]
close $names
set boxes [lmap name $shown {[$block findInst $name] getBBox}]
set margin [expr {5 * $units}]
set corners [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]]
set area [open $::env(ECO2_REPORT_DIR)/eco2_area.txt w]
puts $area [join [lmap value $corners {format %.2f [expr {double($value) / $units}]}] " "]
close $area

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_eco2_start.sdc $::env(RESULTS_DIR)/5_route.sdc

# timing through the spares, on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_eco2.spef
write_spef $spef
read_spef $spef
# each report goes to a scratch file first, so that its slack can be read back
proc capture {args} {
  set scratch $::env(OBJECTS_DIR)/5_eco2_check.rpt
  {*}$args > $scratch
  set file [open $scratch]
  set text [read $file]
  close $file
  return $text
}
foreach entry $timed {
  lassign $entry name spare
  foreach {label options} {"setup, slow" {-path_delay max -corner slow} "hold, fast" {-path_delay min -corner fast}} {
    set text [capture report_checks {*}$options -through $spare/Y -format full_clock_expanded -fields {slew cap} -digits 1]
    puts $report "\n$name, $label, through $spare/Y\n$text"
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack state]} {
      utl::error FLW 985 "eco2: $name: no $label path through $spare/Y"
    }
    note "$name $label through $spare/Y: slack $slack ps"
  }
}
close $report
