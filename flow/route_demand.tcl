# routing demand across each stack boundary, from the global route
# a stack blocks M1 to M4 and M5 and M7 run north-south, so east-west wires cross a stack only
# on M6; the south band under the stacks also offers M2 and M4. Each cut is counted in its upper
# part, beside or over the stacks, and in the band
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layers {M2 M4 M6}

# cuts: the middle of each stack or back-to-back pair, and the keep-out's centre
set macros {}
set stack_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
  }
}
set spans {}
foreach macro [lsort -integer -index 0 $macros] {
  lassign $macro x1 y1 x2 y2
  if {[llength $spans] > 0 && [lindex $spans end 1] >= $x1} {
    lset spans end 1 [expr {max([lindex $spans end 1], $x2)}]
  } elseif {[llength $spans] == 0 || [lindex $spans end 0] != $x1} {
    lappend spans [list $x1 $x2]
  }
}
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set guard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set cuts {}
foreach span $spans {
  lappend cuts [list [expr {([lindex $span 0] + [lindex $span 1]) / 2}] [format "stacks %.1f to %.1f" \
    [expr {double([lindex $span 0]) / $units}] [expr {double([lindex $span 1]) / $units}]]]
}
lappend cuts [list [expr {([lindex $guard 0] + [lindex $guard 2]) / 2}] "field beside the keep-out"]

# each cut moves to the nearest gcell edge: guides are whole gcells, so a cut inside a gcell
# counts every local net of that gcell column as a crossing (more than twice the real count
# at the keep-out)
set gcell_grid [$block getGCellGrid]
if {$gcell_grid ne "NULL"} {
  set edges [$gcell_grid getGridX]
  set cuts [lmap cut $cuts {
    lassign $cut x name
    set nearest [lindex $edges 0]
    foreach edge $edges {
      if {abs($edge - $x) < abs($nearest - $x)} {
        set nearest $edge
      }
    }
    list $nearest $name
  }]
}
set cuts [lsort -integer -index 0 $cuts]

# free tracks on a horizontal layer at x between y1 and y2: less supply wires and blockages
proc free_tracks {layer x y1 y2} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  set pitch [$layer getPitch]
  set closed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]} {
          lappend closed [list [expr {[$box yMin] - $pitch / 2}] [expr {[$box yMax] + $pitch / 2}]]
        }
      }
    }
  }
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]} {
      lappend closed [list [$box yMin] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [$layer getRoutingLevel] <= 4} {
      set box [$inst getBBox]
      if {[$box xMin] <= $x && $x <= [$box xMax]} {
        lappend closed [list [$box yMin] [$box yMax]]
      }
    }
  }
  set count 0
  foreach y [$grid getGridY] {
    if {$y < $y1 || $y >= $y2} {
      continue
    }
    set open 1
    foreach span $closed {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr count $open
  }
  return $count
}

# demand: route guides on each horizontal layer that cross the cut
set guide_file [open $::env(RESULTS_DIR)/route.guide]
set demand [dict create]
while {[gets $guide_file line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x1 y1 x2 y2 layer
  if {$layer ni $layers} {
    continue
  }
  foreach cut $cuts {
    set x [lindex $cut 0]
    if {$x1 < $x && $x < $x2} {
      set zone [expr {$y1 >= $stack_bottom ? "upper" : "band"}]
      dict incr demand "$x $zone $layer"
    }
  }
}
close $guide_file

set report [open $::env(REPORTS_DIR)/route_demand.rpt w]
set header [format "%-28s %8s  %-6s %6s %6s %6s  %7s %7s %5s" cut x_um zone M2 M4 M6 demand tracks use]
puts $report $header
puts $header
foreach cut $cuts {
  lassign $cut x name
  foreach zone {upper band} {
    if {$zone eq "upper"} {
      set y1 $stack_bottom
      set y2 [$die yMax]
    } else {
      set y1 0
      set y2 $stack_bottom
    }
    set wires {}
    set total_demand 0
    set total_tracks 0
    foreach name_layer $layers {
      set key "$x $zone $name_layer"
      set count [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0}]
      lappend wires $count
      incr total_demand $count
      incr total_tracks [free_tracks [$tech findLayer $name_layer] $x $y1 $y2]
    }
    set line [format "%-28s %8.1f  %-6s %6d %6d %6d  %7d %7d %4.0f%%" $name [expr {double($x) / $units}] $zone \
      {*}$wires $total_demand $total_tracks [expr {$total_tracks > 0 ? 100.0 * $total_demand / $total_tracks : 0}]]
    puts $report $line
    puts $line
  }
}
close $report
