# scan chains by location
# chain 0 holds the axil_clk flops, chains 1 to 15 the clk flops in horizontal bands of equal
# count; each runs west to east from scan_in[k] to an AND with test_mode that drives scan_out[k]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

set flops {axil_clk {} clk {}}
set root_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $root_of $clock_net]} {
    dict set root_of $clock_net [clock_root $clock_net]
  }
  set root [dict get $root_of $clock_net]
  if {$root ni {clk axil_clk}} {
    utl::error FLW 930 "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $x $y $inst]
}

# chains
set chains [list [lsort -integer -index 0 [dict get $flops axil_clk]]]
set core [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core]
for {set band 0} {$band < 15} {incr band} {
  set first [expr {$band * $count / 15}]
  set last [expr {($band + 1) * $count / 15 - 1}]
  lappend chains [lsort -integer -index 0 [lrange $core $first $last]]
}

set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_master [$db findMaster BUFx2_ASAP7_75t_L]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < 16} {incr chain} {
  set previous [port_net $block scan_in\[$chain\]]
  foreach entry [lindex $chains $chain] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[$inst getId]]
      $output connect $previous
    }
  }

  # scan_out[k] is tied low in the netlist; the tie is cut off and the port gets its gate
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  # the port is driven through a buffer of its own, as every other output is
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $port_master scan_out_buf_$chain]
  [$buffer findITerm A] connect $gated
  set out [odb::dbNet_create $block scan_out_net_$chain]
  [$buffer findITerm Y] connect $out
  $port connect $out
  # the gate stands west of the pin, or west of the stack that the pin lies over
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set gate_width [[$gate getMaster] getWidth]
  set gate_x [expr {[$pin_box xMin] - $gate_width - 2 * $units}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK" && [$box yMin] <= [$pin_box yMin] && [$pin_box yMin] <= [$box yMax] &&
        [$box xMin] < $gate_x + $gate_width && $gate_x < [$box xMax]} {
      set gate_x [expr {[$box xMin] - $gate_width - $units}]
    }
  }
  $gate setLocation $gate_x [$pin_box yMin]
  $gate setPlacementStatus PLACED
  $buffer setLocation [expr {$gate_x - [[$buffer getMaster] getWidth]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1

  set length [llength [lindex $chains $chain]]
  set first [[lindex [lindex $chains $chain] 0 2] getName]
  set last [[lindex [lindex $chains $chain] end 2] getName]
  puts "scan chain $chain: $length flops, $first to $last"
}

# scan enable tree
# scan_en reaches every scan flop and clock gate; left to repair it became long chains, so it
# gets a tree by location: leaves of at most 24 pins within 30 um (half perimeter), and at most
# 16 buffers under each buffer above them, within a span that doubles at each level
proc split_by_location {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && ($dx + $dy <= $span || [llength $items] == 1)} {
    return [list $items]
  }
  set wide [expr {$dx >= $dy}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set groups [expr {max(2, ([llength $items] + $limit - 1) / $limit)}]
  set half [expr {(($groups + 1) / 2) * [llength $items] / $groups}]
  return [concat [split_by_location [lrange $sorted 0 $half-1] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

# the buffers that placement put on scan_en go, and their loads join the new tree; a load
# behind an odd number of inverters keeps one inverter of its own
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [llength [$enable_net getITerms]] == 1} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set items {}
set inverted {}
set removed 0
set queue [list [list $enable_net 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      lappend queue [list $out [expr {[string match INV* $master] ? 1 - $parity : $parity}]]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      incr removed
    } elseif {$parity} {
      lappend inverted $iterm
    } else {
      lassign [$inst getLocation] x y
      lappend items [list $x $y $iterm]
    }
  }
  if {$net ne $enable_net} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}
if {[llength $inverted] > 0} {
  set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_L] scan_enable_inverter]
  set inverted_net [odb::dbNet_create $block scan_enable_inverted]
  [$inverter findITerm Y] connect $inverted_net
  foreach iterm $inverted {
    $iterm connect $inverted_net
  }
  lassign [[[lindex $inverted 0] getInst] getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  lappend items [list $x $y [$inverter findITerm A]]
}
puts "scan enable tree: $removed buffers of placement removed, [llength $inverted] inverted loads"
set load_count [llength $items]
set level 0
set limit 24
set span [expr {30 * $units}]
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L}
while {[llength $items] > 16} {
  set master [$db findMaster [lindex $sizes $level]]
  set next {}
  set index 0
  foreach group [split_by_location $items $limit $span] {
    # the buffer stands on the member nearest the group's centre, never on a macro
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
    set nearest [lindex [lsort -real -index 0 [lmap item $group {
      list [expr {abs([lindex $item 0] - $centre_x) + abs([lindex $item 1] - $centre_y)}] [lindex $item 0] [lindex $item 1]
    }]] 0]
    lassign $nearest distance x y
    set buffer [odb::dbInst_create $block $master "scan_enable_buf_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan enable tree: level $level, [llength $next] buffers"
  set items $next
  set limit 16
  set span [expr {2 * $span}]
  incr level
}
foreach item $items {
  [lindex $item 2] connect $enable_net
}
puts "scan enable tree: $load_count pins under $level levels"
