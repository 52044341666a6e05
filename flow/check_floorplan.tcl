# placed design against the floorplan and scan targets
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]
set misses 0
set checks 0

proc verdict {name ok detail} {
  global misses checks
  incr checks
  puts [format "%-14s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr misses
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# outline: 1.5:1 at 62% of the synthesized area, standard cells and macros over the core
# the synthesized area comes from the netlist, before scan flops and repair grew the cells
set area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z]\w*)\s+\S+\s*\($} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict utilization [expr {abs($utilization - 62.0) <= 0.5}] \
  [format "%.2f%% of %.1f um2 (synthesized %.1f um2)" $utilization $core_area $area]
verdict aspect [expr {abs($width / $height - 1.5) <= 0.01}] [format "%.2f x %.2f um, %.3f:1" $width $height [expr {$width / $height}]]
verdict core [expr {[$core xMin] == 0 && [$core yMin] == 0 && [$core xMax] == [$die xMax] && [$core yMax] == [$die yMax]}] \
  "core and die are one rectangle"

# keep-out: 40 x 40 um centred at (W/3, H/4), a 2 um halo
set x1 [expr {round(($width / 3.0 - 20.0) * $units)}]
set y1 [expr {round(($height / 4.0 - 20.0) * $units)}]
set x2 [expr {$x1 + 40 * $units}]
set y2 [expr {$y1 + 40 * $units}]
set halo [expr {2 * $units}]
set cells 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]} {
    incr cells
  }
}
set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
    incr rows
  }
}
verdict keep-out [expr {$cells == 0 && $rows == 0}] \
  [format "square %.2f %.2f to %.2f %.2f: %d cells and %d rows in it or its halo" [um $x1] [um $y1] [um $x2] [um $y2] $cells $rows]

set blocked {}
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $x1 - $halo && [$box yMin] <= $y1 - $halo && [$box xMax] >= $x2 + $halo && [$box yMax] >= $y2 + $halo} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    lappend open $layer
  }
}
verdict blockage [expr {[llength $open] == 0}] "routing blockage over the square and halo on M1 to M7[expr {[llength $open] ? ", missing on $open" : ""}]"

# the square is clear of every wire on M1 to M7; the mesh on M8 and M9 runs on over it, except
# for the opening reserved at its centre
set opening_half [expr {round(5.4 * $units)}]
set centre_x [expr {($x1 + $x2) / 2}]
set centre_y [expr {($y1 + $y2) / 2}]
set wires [dict create]
set mesh 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $x1 $y1 $x2 $y2]} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in {M8 M9} && ![overlaps $box [expr {$centre_x - $opening_half}] [expr {$centre_y - $opening_half}] \
            [expr {$centre_x + $opening_half}] [expr {$centre_y + $opening_half}]]} {
        incr mesh
        continue
      }
      dict incr wires $layer
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getShapes $wire] {
      if {[overlaps $shape $x1 $y1 $x2 $y2]} {
        dict incr wires signal
      }
    }
  }
}
verdict grid-opening [expr {[dict size $wires] == 0 && $mesh > 0}] "$mesh mesh shapes on M8 and M9 over the square, and no other wire there or in its opening[expr {[dict size $wires] ? ": $wires" : ""}]"

# pins by side
set sides {
  west {s_axis_* s_axil_* axil_clk axil_rst_n test_mode scan_en scan_in*}
  east {m_axis_* scan_out*}
  south {clk rst_n}
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want {}
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == 0} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {$want eq "" || $side ne $want} {
    lappend wrong "$name ($side)"
  }
  incr counted
}
verdict pin-sides [expr {[llength $wrong] == 0}] "$counted ports[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 9]" : ""}]"
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
verdict clock-pin [expr {[$clock_box xMin] > $x2 + $halo}] [format "clk at x %.2f, east of the keep-out" [um [$clock_box xMin]]]

# macros: two-high stacks flush with the north edge, with up to 1 um between the two, pins on an
# edge that faces a channel of at least 10 um or the field; the taps of its rows are checked below
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend problems "$name not fixed"
  }
  set from_top [expr {[$die yMax] - [$box yMax]}]
  if {$from_top > 0.05 * $units && ($from_top < [$box dy] || $from_top > [$box dy] + 1.0 * $units)} {
    lappend problems "$name not in a stack at the north edge"
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set pins_west [expr {[$pin_box xMin] <= [$box xMin] + 0.05 * $units}]
  set edge [expr {$pins_west ? [$box xMin] : [$box xMax]}]
  set gap [expr {$pins_west ? [$box xMin] : [$die xMax] - [$box xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$pins_west && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
    } elseif {!$pins_west && [$other_box xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {$gap < 9.9 * $units} {
    lappend problems [format "%s pins face %.2f um" $name [um $gap]]
  }
}
verdict macros [expr {[llength $macros] == 18 && [llength $problems] == 0}] \
  "[llength $macros] macros[expr {[llength $problems] ? ": [lrange $problems 0 5]" : ", each in a stack with its pins on a channel or the field"}]"

# taps: every row piece holds a tap, and no site is farther than 30 um from one in its row or
# a neighbouring row
set taps [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set far {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set near {}
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {[dict exists $taps $y]} {
      foreach x [dict get $taps $y] {
        if {$x >= [$box xMin] - 30 * $units && $x <= [$box xMax] + 30 * $units} {
          lappend near $x
        }
      }
    }
  }
  if {[llength $near] == 0} {
    lappend far "[$row getName] (no tap)"
    continue
  }
  set near [lsort -integer $near]
  set gap [expr {max([lindex $near 0] - [$box xMin], [$box xMax] - [lindex $near end])}]
  foreach a [lrange $near 0 end-1] b [lrange $near 1 end] {
    set gap [expr {max($gap, ($b - $a) / 2)}]
  }
  if {$gap > 30 * $units} {
    lappend far [format "%s (%.1f um)" [$row getName] [um $gap]]
  }
}
verdict taps [expr {[llength $far] == 0}] "[llength [$block getRows]] row pieces[expr {[llength $far] ? ", sites far from a tap: [lrange $far 0 4]" : ", every site within 30 um of a tap"}]"

# scan chains: scan_in[k] through the SI pins to an AND with test_mode that drives scan_out[k];
# every scan flop on one chain, chain 0 on axil_clk and chains 1 to 15 on clk in bands
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

# loads of a net, through the buffers and inverters that repair put into it
proc buffered_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# the port behind a net, and the ports that a net reaches, through buffers and inverters
proc buffered_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return {}
}

proc buffered_ports {net} {
  set ports {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $ports
}

# spare flops named CHECK_SPARE_PREFIX* stand off the chains with clock and scan pins on a tie-low cell
proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set spare_prefix [expr {[info exists ::env(CHECK_SPARE_PREFIX)] ? $::env(CHECK_SPARE_PREFIX) : ""}]
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {$spare_prefix ne "" && [string match $spare_prefix* [$inst getName]] &&
        [tied_low [[$inst findITerm CLK] getNet]] && [tied_low [[$inst findITerm SI] getNet]] &&
        [tied_low [[$inst findITerm SE] getNet]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set on_chains 0
set chain_problems {}
set lengths {}
set heights {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set first_x {}
  set last_x {}
  set y_sum 0.0
  set end {}
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next {}
    foreach iterm [buffered_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend next $inst
      } elseif {[string match AND* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A B}} {
        set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
        if {[buffered_source [[$inst findITerm $other] getNet]] eq "test_mode" &&
            "scan_out\[$chain\]" in [buffered_ports [[$inst findITerm Y] getNet]]} {
          set end $inst
        }
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {$root ne [expr {$chain == 0 ? "axil_clk" : "clk"}]} {
      lappend chain_problems "chain $chain holds [$flop getName] on '$root'"
    }
    lassign [$flop getLocation] x y
    if {$first_x eq {}} {
      set first_x $x
    }
    set last_x $x
    set y_sum [expr {$y_sum + $y}]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$end eq {}} {
    lappend chain_problems "chain $chain does not reach scan_out\[$chain\] through a gate with test_mode"
  }
  if {$length > 0 && $last_x < $first_x} {
    lappend chain_problems "chain $chain runs east to west"
  }
  incr on_chains $length
  lappend lengths $length
  if {$chain > 0 && $length > 0} {
    lappend heights [expr {$y_sum / $length}]
  }
}
if {$heights ne [lsort -real $heights]} {
  lappend chain_problems "chains 1 to 15 are not in bands from south to north"
}
set core_lengths [lrange $lengths 1 end]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend chain_problems "clk chains differ in length: $core_lengths"
}
verdict scan-chains [expr {$on_chains == $scan_flops && [llength $chain_problems] == 0}] \
  "$on_chains of $scan_flops scan flops on 16 chains ([join $lengths {, }])[expr {$spare_flops ? ", $spare_flops spare flops off them, tied low" : ""}][expr {[llength $chain_problems] ? "; [lrange $chain_problems 0 4]" : ""}]"

# routing layers: signals and clocks on M2 to M7, and no signal wire above M7
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getShapes $wire] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
set max_layer [$block getMaxRoutingLayer]
verdict layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) eq "M2" && $high == 0 && ($max_layer <= 0 || $max_layer == $top_level)}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $high wire shapes above M7"

puts "floorplan check: $misses of $checks checks missed"
exit [expr {$misses > 0 ? 1 : 0}]
