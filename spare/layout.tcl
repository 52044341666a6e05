# spare-cell groups on a routed layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_spare_start.odb 5_spare_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(SPARE_REPORT) w]

# layout for the planner
set dump_file $::env(RESULTS_DIR)/spare_dump.tsv
set dump [open $dump_file w]
puts $dump "units\t[$block getDbUnitsPerMicron]"
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  puts $dump "row\t[$row getName]\t$x\t$y\t[$row getOrient]\t[$site getWidth]\t[$row getSiteCount]\t[$site getHeight]"
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    puts $dump "master\t[$master getName]\t[$master getWidth]\t[$master getHeight]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  set box [$inst getBBox]
  puts $dump "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$clock"
}
close $dump

set plan_file $::env(RESULTS_DIR)/spare_plan.tsv
puts [exec $::env(PYTHON) $::env(SPARE_PLANNER) $dump_file --plan $::env(SPARE_PLAN) \
  --registers $::env(SPARE_REGISTERS) --slice-sites $::env(SPARE_SLICE_SITES) \
  --congestion $::env(SPARE_CONGESTION) --out $plan_file]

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

# fill and decaps by row, so that each spare clears only what stands on its own sites
set spacers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict lappend spacers [[$inst getBBox] yMin] $inst
  }
}

# spare cells
set fillers_removed 0
set groups [dict create]
set plan [open $plan_file]
while {[gets $plan line] >= 0} {
  lassign [split $line \t] group kind name master_name x y orient net_name region
  set master [$db findMaster $master_name]
  set x0 $x
  set x1 [expr {$x + [$master getWidth]}]
  set kept {}
  foreach spacer [dict get $spacers $y] {
    set box [$spacer getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      odb::dbInst_destroy $spacer
      incr fillers_removed
    } else {
      lappend kept $spacer
    }
  }
  dict set spacers $y $kept

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend groups $group $inst
}
close $plan

# each group's inputs on its own tie-low cell
set nets 0
dict for {group insts} $groups {
  set net [odb::dbNet_create $block ${group}_tie_lo]
  incr nets
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[string match TIELO* [[$inst getMaster] getName]] && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
}
global_connect

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_spare_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set spare_cells 0
dict for {group insts} $groups {
  incr spare_cells [llength $insts]
}
set changed 0
set changed_clock 0
set clock_length 0
foreach net [$block getNets] {
  if {![dict exists $start_wires [$net getName]]} continue
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? {0 0} : [list [$wire getLength] [$wire count]]}]
  lassign [dict get $start_wires [$net getName]] length count
  if {$now ne [list $length $count]} {
    incr changed
    if {[$net getSigType] eq "CLOCK"} {
      incr changed_clock
      incr clock_length [expr {[lindex $now 0] - $length}]
    }
  }
}
puts $report "spare groups [dict size $groups]"
puts $report "spare cells $spare_cells"
puts $report "tie nets $nets"
puts $report "fill and decap cells removed $fillers_removed"
puts $report "start nets with other wires $changed, clock nets among them $changed_clock, their length [format %+.2f [expr {$clock_length / double([$block getDbUnitsPerMicron])}]] um"
close $report

# router and antenna figures for the flow gate
set drc_file [open $::env(REPORTS_DIR)/5_spare_drc.rpt]
set drc_errors [regexp -all -line {violation type} [read $drc_file]]
close $drc_file
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_spare_antennas.log]
set metrics [open $::env(LOG_DIR)/5_spare.json w]
puts $metrics "{\"detailedroute__route__drc_errors\": $drc_errors, \"detailedroute__antenna__violating__nets\": $antenna_nets}"
close $metrics
puts "spare: [dict size $groups] groups, $spare_cells cells, $drc_errors router violations, $antenna_nets nets with antenna violations"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_spare_start.sdc $::env(RESULTS_DIR)/5_route.sdc
