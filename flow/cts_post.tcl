global sram_clock
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# SRAM clock pins back on the register tree
# each pin gets its own last buffer in the channel beside it, fed from the leaf net that clocks
# the macro's own address register, so that the macro and the registers that drive its pins
# see nearly one clock; where that leaf is gated, the nearest ungated leaf serves
# leaves reached from the net through buffers and pairs of inverters only, never through a
# clock gate, which would gate the macro with another register's enable
proc tree_leaves {net} {
  set leaves {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {[regexp {INV} $master] ? 1 - $parity : $parity}]]
        }
      } elseif {[[$inst getMaster] isSequential] && ![regexp {^ICG} $master]} {
        set leaf 1
      }
    }
    if {$leaf && !$parity} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
dict for {inst net} $sram_clock {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {[$pin_box xMin] <= [$macro_box xMin] ? [$macro_box xMin] - 2 * $units : [$macro_box xMax] + $units}]
  set pin_y [$pin_box yMin]

  set leaves [tree_leaves $net]
  set best {}
  set scope [regsub {[./][^./]+[./][^./]+$} [$inst getName] {}]
  foreach member [$block getInsts] {
    set name [$member getName]
    if {[string first $scope $name] == 0 && [regexp {[./]addr_q} [string range $name [string length $scope] end]]} {
      set clock_pin [$member findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] in $leaves} {
        set best [$clock_pin getNet]
        break
      }
    }
  }
  set best_distance [expr {$best eq {} ? 1e18 : 0}]
  foreach leaf [expr {$best eq {} ? $leaves : {}}] {
    set location [driver_location $leaf]
    if {$location eq {}} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 940 "no leaf of the clock tree for [$inst getName]"
  }

  # the macro takes its clock two buffers above that leaf, so that it leads the registers at its
  # pins by about 35 ps at the fast corner; that covers most of the 50 ps of hold that its inputs
  # ask, and its setup from those registers keeps over 150 ps (four levels left under 50)
  for {set level 0} {$level < 2} {incr level} {
    set upper {}
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set upper [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$upper eq {} || $upper eq "NULL"} {
      break
    }
    set best $upper
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buf_[$inst getId]"]
  set wire [odb::dbNet_create $block "sram_clock_[$inst getId]"]
  $wire setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $wire
  $pin connect $wire
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
}
puts "clock tree: [dict size $sram_clock] SRAM clock pins on their own buffers"
estimate_parasitics -placement

# port budgets count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# axil_clk joins clk at the mean register latency, so crossing paths need no bulk hold repair;
# its tree is shallow, and a chain of buffers at its root makes up the difference
set axil_net [[$block findBTerm axil_clk] getNet]
set delay_master BUFx4_ASAP7_75t_L
for {set step 0} {$step < 40} {incr step} {
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
  if {$gap < 10.0} {
    break
  }
  insert_buffer -net $axil_net -buffer_cell $delay_master -buffer_name axil_clk_delay
  estimate_parasitics -placement
}
puts [format "clock tree: clk mean latency %.1f, axil_clk %.1f after %d root buffers" \
  [mean_clock_arrival clk slow] [mean_clock_arrival axil_clk slow] $step]
read_sdc $::env(FLOW_SDC)
# scan_en never changes in a mode that sign-off times, so its own paths need no hold padding;
# the constraint stays out of flow.sdc, where func.sdc's case analysis would leave it matching nothing
set_false_path -hold -from [get_ports scan_en]

# slew and load repair on the built tree
# the enables of the clock gates that the tree builder copies now run to every copy, and no
# repair has seen those nets; on the routed layout their slews came out up to half again the
# placement estimate, hence the margin
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20

# timing repair on the built tree, hold with the delay cells
repair_timing_helper -setup
# and again for the nets that setup repair rebuilt or buffered
repair_design -slew_margin 30 -cap_margin 20
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
