# layout ECO on the released final database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_REPORT) w]

source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

# start state
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub {\$_\w+_$} [string map {\\[ [ \\] ]} [$inst getName]] {} name
    dict set registers $name $inst
  }
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cone inputs in the start database
# a port is read behind its input buffer; a port that release 1.0 leaves unread gets one
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 960 "eco: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength [$net getITerms]] > 0} {
    utl::error FLW 961 "eco: port $name has loads but no input buffer"
  }
  regsub -all {[^A-Za-z0-9]+} $name _ label
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] ${::prefix}input_$label]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $::block ${::prefix}input_${label}_out]
  [$buffer findITerm Y] connect $out
  set box [[lindex [$bterm getBPins] 0] getBBox]
  dict set ::target [$buffer getName] [list [$box xMin] [$box yMin]]
  lappend ::added $buffer
  touch $net
  return $out
}

proc resolve {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      if {[dict exists $::reused $name]} {
        set net [dict get $::reused $name]
      } else {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $::block $name]
        }
      }
    }
    register {
      if {![dict exists $::registers $name]} {
        utl::error FLW 962 "eco: no register $name in the start database"
      }
      set iterm [[dict get $::registers $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block ${::prefix}[[$iterm getInst] getId]_$pin]
        $iterm connect $net
      }
    }
    port {
      set net [port_net $name]
    }
    pin {
      set net [[[$::block findInst $name] findITerm $pin] getNet]
    }
  }
  touch $net
  return $net
}

# cone cells that the start database has already
# a cone cell whose inputs all come from the start database, and which a start cell of the same
# footprint drives from exactly those nets, is not added: its output is that cell's. Only such a
# cell's own output can feed the next match, so the cones are walked from their inputs
proc footprint {master} {
  regsub {_(L|R|SL)$} [$master getName] {} name
  return $name
}

proc start_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      return [expr {[dict exists $::reused $name] ? [dict get $::reused $name] : "NULL"}]
    }
    register {
      return [expr {[dict exists $::registers $name] ? [[[dict get $::registers $name] findITerm $pin] getNet] : "NULL"}]
    }
    pin {
      return [[[$::block findInst $name] findITerm $pin] getNet]
    }
  }
  return NULL
}

set reused [dict create]
set reused_cells {}
set unmatched $eco_cells
set matched 1
while {$matched} {
  set matched 0
  set rest {}
  foreach entry $unmatched {
    lassign $entry name master_name connections
    set master [$db findMaster $master_name]
    set inputs {}
    set output {}
    foreach {pin reference} $connections {
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
        set output [list $pin [lindex $reference 1]]
      } else {
        lappend inputs $pin [start_net $reference]
      }
    }
    set twin NULL
    if {"NULL" ni $inputs && [llength $inputs] > 0} {
      foreach iterm [[lindex $inputs 1] getITerms] {
        set candidate [$iterm getInst]
        if {![dict exists $start_status [$candidate getName]] || [footprint [$candidate getMaster]] ne [footprint $master]} {
          continue
        }
        set equal 1
        foreach {pin net} $inputs {
          if {[[$candidate findITerm $pin] getNet] ne $net} {
            set equal 0
          }
        }
        if {$equal && [[$candidate findITerm [lindex $output 0]] getNet] ne "NULL"} {
          set twin $candidate
          break
        }
      }
    }
    if {$twin eq "NULL"} {
      lappend rest $entry
    } else {
      dict set reused [lindex $output 1] [[$twin findITerm [lindex $output 0]] getNet]
      lappend reused_cells "$name [$twin getName]"
      set matched 1
    }
  }
  set unmatched $rest
}
set eco_cells $unmatched

# new registers and cone cells
set added {}
set target [dict create]
set new_registers {}
set old_inputs {}
foreach entry $eco_registers {
  lassign $entry kind name instance master clock data output
  if {$kind eq "new"} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $instance]
    [$inst findITerm QN] connect [resolve $output]
    lappend added $inst
    lappend new_registers [list $inst $clock]
  } else {
    set inst [dict get $registers $name]
    set old [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    lappend old_inputs $old
    touch $old
  }
  [$inst findITerm D] connect [resolve $data]
}
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend added $inst
}
global_connect

# dead logic of the old cones
set removed {}
proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]] > 0 || $driver eq "NULL" || [[$driver getMaster] isSequential] ||
      [[$driver getMaster] getType] ne "CORE" || [$driver isDoNotTouch]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend ::removed [list [$driver getName] [[$driver getMaster] getName]]
  dict unset ::touched $name
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    touch [$::block findNet $input]
    sweep $input
  }
}
foreach net $old_inputs {
  sweep [$net getName]
}

# places: the centre of the placed pins that each new cell joins; a cell that joins only new
# cells takes the centre of its new neighbours, found by repeated averaging
proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set free {}
foreach inst $added {
  set points {}
  foreach neighbour [neighbours $inst] {
    if {![dict exists $added_names [$neighbour getName]]} {
      lappend points [inst_centre $neighbour]
    }
  }
  if {[dict exists $target [$inst getName]]} {
    continue
  } elseif {[llength $points] > 0} {
    dict set target [$inst getName] [mean $points]
  } else {
    lappend free $inst
  }
}
set centre [mean [dict values $target]]
foreach inst $free {
  dict set target [$inst getName] $centre
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $free {
    set points {}
    foreach neighbour [neighbours $inst] {
      lappend points [dict get $target [$neighbour getName]]
    }
    dict set target [$inst getName] [mean $points]
  }
}

# legal sites
# the filler and decap cells within a few sites of each place are removed, every start cell is
# held, and the new cells are legalized onto the free sites nearest their places
set bucket [expr {2 * $units}]
set near [dict create]
foreach point [dict values $target] {
  set column [expr {[lindex $point 0] / $bucket}]
  set row [expr {[lindex $point 1] / $bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      dict set near [expr {$column + $dx}],[expr {$row + $dy}] 1
    }
  }
}
set fillers_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [inst_centre $inst] x y
  if {[dict exists $near [expr {$x / $bucket}],[expr {$y / $bucket}]]} {
    odb::dbInst_destroy $inst
    incr fillers_removed
  }
}

proc legalize {cells} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM} && $inst ni $cells} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $cells {
    set master [$inst getMaster]
    lassign [dict get $::target [$inst getName]] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}
legalize $added
puts $report "fillers removed $fillers_removed"

# scan
# each chain is traced from its scan_in port, through buffers and inverter pairs, to the gate that drives its
# scan_out; a new register goes in at its place from west to east, the axil_clk ones on chain 0
# and each clk one on the nearest of the shortest clk chains
proc scan_next {net} {
  set queue [list [list $net 0]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {!$inverted && ([[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]])} {
        return $iterm
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return NULL
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {[set link [scan_next $net]] ne "NULL" && [[$link getMTerm] getName] eq "SI"} {
    lappend flops [$link getInst]
    set net [[[$link getInst] findITerm QN] getNet]
  }
  if {$link eq "NULL" || [llength $flops] == 0} {
    utl::error FLW 964 "eco: chain $chain does not reach its scan_out gate"
  }
  lappend chains $flops
}

foreach entry $new_registers {
  lassign $entry inst clock
  lassign [inst_centre $inst] x y
  if {$clock eq "axil_clk"} {
    set chain 0
  } else {
    set shortest [tcl::mathfunc::min {*}[lmap flops [lrange $chains 1 end] {llength $flops}]]
    set best {}
    for {set candidate 1} {$candidate < 16} {incr candidate} {
      set flops [lindex $chains $candidate]
      if {[llength $flops] != $shortest} continue
      set y_sum 0.0
      foreach flop $flops {
        set y_sum [expr {$y_sum + [lindex [inst_centre $flop] 1]}]
      }
      set distance [expr {abs($y_sum / [llength $flops] - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $candidate $distance]
      }
    }
    set chain [lindex $best 0]
  }
  # the last flop keeps its path to scan_out, which is timed against clk with the scan enable free
  set flops [lindex $chains $chain]
  set position 0
  foreach flop [lrange $flops 0 end-1] {
    if {[lindex [inst_centre $flop] 0] <= $x} {
      incr position
    }
  }
  set link [[lindex $flops $position] findITerm SI]
  set enable [[[lindex $flops $position] findITerm SE] getNet]
  set before [$link getNet]
  set after [[$inst findITerm QN] getNet]
  $link disconnect
  $link connect $after
  [$inst findITerm SI] connect $before
  [$inst findITerm SE] connect $enable
  foreach net [list $before $after $enable] {
    touch $net
  }
  lset chains $chain [linsert $flops $position $inst]
  puts $report "scan [$inst getName] on chain $chain at position $position of [llength $flops]"
}
puts $report "chain lengths [lmap flops $chains {llength $flops}]"

# clock
# a new register takes the leaf net of the nearest register on its clock with no clock gate above it
proc clock_source {net} {
  if {[dict exists $::source_of [$net getName]]} {
    return [dict get $::source_of [$net getName]]
  }
  set result {}
  set gated 0
  set current $net
  for {set depth 0} {$depth < 64 && $result eq {}} {incr depth} {
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set result [list [$bterm getName] $gated]
      }
    }
    if {$result ne {}} break
    set driver NULL
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} break
    set current $next
  }
  dict set ::source_of [$net getName] $result
  return $result
}
set source_of [dict create]
foreach entry $new_registers {
  lassign $entry inst clock
  lassign [inst_centre $inst] x y
  set best {}
  foreach candidate [dict values $registers] {
    set clock_pin [$candidate findITerm CLK]
    if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL" || [clock_source $net] ne [list $clock 0]} continue
    lassign [inst_centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq {}} {
    utl::error FLW 963 "eco: no leaf of $clock without a clock gate"
  }
  [$inst findITerm CLK] connect [lindex $best 0]
  touch [lindex $best 0]
  puts $report "clock [$inst getName] on [[lindex $best 0] getName]"
}

# repairs
# every start cell and every net that the ECO leaves alone are held, so that the repairs size and
# buffer only the new logic and the nets it joins
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0 -verbose
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(HOLD_CELLS)
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# the repairs' buffers take the ECO's prefix, since the start database has cells of their names
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![dict exists $added_names [$inst getName]]} {
    $inst rename $prefix[$inst getName]
    lappend repaired $inst
    dict set target [$inst getName] [inst_centre $inst]
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
legalize $repaired

# routing of the changed nets alone
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

puts $report "cells added [expr {[llength $added] + [llength $repaired]}] ([llength $added] from the cones, [llength $repaired] from the repairs)"
foreach entry $new_registers {
  puts $report "  new register [[lindex $entry 0] getName]"
}
puts $report "cone cells found in the start database [llength $reused_cells]"
foreach pair $reused_cells {
  puts $report "  reused $pair"
}
puts $report "cells removed [llength $removed]"
foreach cell $removed {
  puts $report "  removed $cell"
}
puts $report "nets rerouted $rerouted"
close $report

# the routed timing ECO of release 1.0, then fill
# the clock tree is held through it, since its threshold swaps would otherwise reach the buffers
# of the leaves that the new registers joined
set clock_held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend clock_held $inst
    }
  }
}
source $::env(FLOW_DIR)/route_eco.tcl
foreach inst $clock_held {
  $inst setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# router and antenna figures for the flow gate, from the last detailed route of this stage
set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
if {![file exists $drc_report]} {
  set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
}
set drc_file [open $drc_report]
set drc_errors [regexp -all -line {violation type} [read $drc_file]]
close $drc_file
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]
set metrics [open $::env(LOG_DIR)/5_eco.json w]
puts $metrics "{\"detailedroute__route__drc_errors\": $drc_errors, \"detailedroute__antenna__violating__nets\": $antenna_nets}"
close $metrics
puts "eco: $drc_errors router violations, $antenna_nets nets with antenna violations"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
