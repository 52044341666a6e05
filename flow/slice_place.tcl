# the flow sources hooks inside a proc, and the procs below share these
global rows_at row_height taken bits span guard_low guard_high guard_west guard_east height units lanes adders

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {double([$die yMax]) / $units}]
set bits 384

# keep-out guard and field from the floorplan
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set guard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign [lmap value $guard {expr {double($value) / $units}}] guard_west guard_low guard_east guard_high
set field_west 0
set field_east [expr {double([$die xMax]) / $units}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $units}]
    set x2 [expr {double([$box xMax]) / $units}]
    if {$x2 <= $guard_west} {
      set field_west [expr {max($field_west, $x2)}]
    } elseif {$x1 >= $guard_east} {
      set field_east [expr {min($field_east, $x1)}]
    }
  }
}

# scripted registers by unit
# names as written by synthesis, with either separator, with or without a _reg suffix
set pattern {^(.*?)[./]((?:a_q|b_q|t_q|r_q|head_q|top_q|carry_q|product_q|s1_[a-z0-9_]+|s2_[a-z0-9_]+))(?:_reg)?\[(\d+)\]}
set accumulator {head_q top_q carry_q product_q}
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $pattern $name -> unit vector bit]} {
    continue
  }
  if {$vector eq "product_q"} {
    regsub {[./]u_mul$} $unit {} unit
  }
  if {[regexp {lane} [lindex [split $unit ./] end]]} {
    if {$vector ni [concat {a_q b_q t_q r_q} $accumulator]} {
      continue
    }
    set kind lane
  } elseif {[regexp {addsub} [lindex [split $unit ./] end]]} {
    if {$vector in $accumulator} {
      continue
    }
    set kind adder
  } else {
    continue
  }
  dict lappend registers "$kind $unit" [list $vector $bit $inst]
}
set lanes [lsort -dictionary [lmap key [dict keys $registers] {expr {[lindex $key 0] eq "lane" ? [lindex $key 1] : [continue]}}]]
set adders [lsort -dictionary [lmap key [dict keys $registers] {expr {[lindex $key 0] eq "adder" ? [lindex $key 1] : [continue]}}]]
if {[llength $lanes] == 0 || [llength $adders] == 0} {
  utl::error FLW 920 "found [llength $lanes] lanes and [llength $adders] add/subtract units"
}

# start, go and operation registers of the sequencer, each with the unit it drives
set controls [dict create]
set control_pattern {^u_sequencer[./](lane_start_q|adder_go_q|adder_op_q)(?:_reg)?\[(\d+)\]}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] ||
      ![regexp $control_pattern [string map {\\ {}} [$inst getName]] -> vector bit]} {
    continue
  }
  switch $vector {
    lane_start_q {set unit [lindex $lanes $bit]}
    adder_go_q {set unit [lindex $adders $bit]}
    adder_op_q {set unit [lindex $adders [expr {$bit / 2}]]}
  }
  if {$unit eq ""} {
    utl::error FLW 924 "[$inst getName] names no unit"
  }
  dict lappend controls $unit $inst
}

# crossbar registers, each in its destination's column
# destinations 0 to LANES-1 feed the lanes in order; the next four feed the adders' A and B
# ports, adder 0 A, adder 0 B, adder 1 A, adder 1 B; bit 64s+j sits in segment s
proc destination_unit {destination} {
  global lanes adders
  set count [llength $lanes]
  if {$destination < $count} {
    return [list lane [lindex $lanes $destination] xbar]
  }
  set port [expr {$destination - $count}]
  return [list adder [lindex $adders [expr {$port / 2}]] [expr {$port % 2 ? "xbar_b" : "xbar_a"}]]
}
set destination_pattern {[./]g_destination\[(\d+)\][./]g_segment\[(\d+)\][./]data_q(?:_reg)?\[(\d+)\]}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] &&
      [regexp $destination_pattern [string map {\\ {}} [$inst getName]] -> destination segment bit]} {
    lassign [destination_unit $destination] kind unit vector
    dict lappend registers "$kind $unit" [list $vector [expr {64 * $segment + $bit}] $inst]
  }
}

# occupied sites
# taps and end caps are in place already; every register claims its sites as it goes
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# the row at y that holds x, else the nearest one that starts east of x
proc row_at {x y} {
  set row_y [expr {($y / $::row_height) * $::row_height}]
  set best NULL
  if {[dict exists $::rows_at $row_y]} {
    foreach row [dict get $::rows_at $row_y] {
      set box [$row getBBox]
      if {[$box xMin] <= $x && $x < [$box xMax]} {
        return $row
      }
      if {[$box xMin] > $x && ($best eq "NULL" || [$box xMin] < [[$best getBBox] xMin])} {
        set best $row
      }
    }
  }
  return $best
}

# the free site nearest x in the row, between low and high
proc free_x {row x width low high} {
  set box [$row getBBox]
  set site [$row getSpacing]
  lassign [$row getOrigin] origin_x
  set low [expr {max($low, [$box xMin])}]
  set high [expr {min($high, [$box xMax])}]
  set x [expr {$origin_x + (($x - $origin_x + $site / 2) / $site) * $site}]
  set used {}
  if {[dict exists $::taken [$box yMin]]} {
    set used [dict get $::taken [$box yMin]]
  }
  for {set step 0} {$step <= ($high - $low) / $site} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      if {$candidate < $low || $candidate + $width > $high} {
        continue
      }
      set clear 1
      foreach span $used {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return -1
}

# heights
# bit i of every column sits at the i-th of 384 heights, which skip the keep-out's rows in every
# column, so that the buses stay straight across the columns that meet it and those that do
# not; the rows that the halo touches are cut, so the skipped band ends on row edges
set row_microns [expr {double($row_height) / $units}]
set guard_low [expr {floor($guard_low / $row_microns) * $row_microns}]
set guard_high [expr {ceil($guard_high / $row_microns) * $row_microns}]
set span [expr {$height - ($guard_high - $guard_low)}]

# running sum of a lane
# the 13 words of T form a ring of 16-row steps, two columns wide, folded so that each shift
# edge spans at most two steps and words 0, 10 and 11, which the accumulator reads and writes,
# lie near its foot. Word 12 only meets the accumulator and takes the lowest step. The ring
# stands in the middle of the rows above the keep-out: the accumulator's dense logic gathers at
# its foot, and at the keep-out's edge it crowded the wires that turn at the halo's corners
set ring_order {12 0 11 1 10 2 9 3 8 4 7 5 6}
set ring_rows [expr {16 * [llength $ring_order]}]
set ring_foot_rows [expr {round(($guard_high + ($height - $guard_high - $ring_rows * $row_microns) / 2.0) / $row_microns)}]
set ring_foot [expr {$ring_foot_rows * $row_height}]
proc bit_y {bit} {
  set position [expr {($bit + 0.5) / $::bits * $::span}]
  if {$position >= $::guard_low} {
    set position [expr {$position + $::guard_high - $::guard_low}]
  }
  return [expr {round($position * $::units)}]
}

# columns, west to east, each as wide as its unit's share of the cell area, its crossbar
# destination included
set columns [concat $lanes $adders]
set unit_area [dict create]
foreach unit $columns {
  dict set unit_area $unit 0.0
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set owner {}
  if {[regexp {[./]g_destination\[(\d+)\][./]} $name -> destination]} {
    set owner [lindex [destination_unit $destination] 1]
  } else {
    foreach unit $columns {
      if {[string first $unit $name] == 0 && [string index $name [string length $unit]] in {. /}} {
        set owner $unit
        break
      }
    }
  }
  if {$owner ne {}} {
    set master [$inst getMaster]
    dict set unit_area $owner [expr {[dict get $unit_area $owner] + double([$master getWidth]) * [$master getHeight]}]
  }
}
set total_area [tcl::mathop::+ {*}[dict values $unit_area]]
set sites_file [open $::env(RESULTS_DIR)/slice_sites.tsv w]
puts $sites_file "instance\tx\ty\tcolumn_west\tcolumn_east"
set placed 0
# a column that the keep-out cuts has only the rows above and below it, so the columns are
# sized by row area, not by width, and every column has the same cell density
proc rows_between {x1 x2} {
  set cut [expr {max(0.0, min($x2, $::guard_east) - max($x1, $::guard_west))}]
  return [expr {($x2 - $x1) * $::height - $cut * ($::guard_high - $::guard_low)}]
}
set field_rows [rows_between $field_west $field_east]
set column_x2 $field_west
foreach unit $columns {
  set kind [expr {$unit in $lanes ? "lane" : "adder"}]
  set column_x1 $column_x2
  set want [expr {$field_rows * [dict get $unit_area $unit] / $total_area}]
  set column_x2 $column_x1
  while {$column_x2 < $field_east && [rows_between $column_x1 $column_x2] < $want} {
    set column_x2 [expr {$column_x2 + 0.054}]
  }
  set column_x2 [expr {min($column_x2, $field_east)}]
  set column_width [expr {$column_x2 - $column_x1}]

  # a slot of the column for each 384-bit register, one for bits above 383 (for a lane, the
  # east column of its ring), and one shared by the per-segment registers (12 bits, one for each
  # 32-bit segment)
  set entries [dict get $registers "$kind $unit"]
  set near_ring [lmap entry $entries {expr {[lindex $entry 0] in $accumulator ? $entry : [continue]}}]
  set entries [lmap entry $entries {expr {[lindex $entry 0] in $accumulator ? [continue] : $entry}}]
  set size [dict create]
  foreach entry $entries {
    dict incr size [lindex $entry 0]
  }
  set slots {}
  foreach group {xbar* a_q b_q s1_* s2_* r_q t_q} {
    foreach vector [lsort [dict keys $size $group]] {
      if {[dict get $size $vector] >= $bits} {
        lappend slots $vector
      }
    }
  }
  set segment_vectors [lsort [lmap vector [dict keys $size] {expr {[dict get $size $vector] <= 12 ? $vector : [continue]}}]]
  foreach vector [dict keys $size] {
    if {$vector ni $slots && $vector ni $segment_vectors} {
      utl::error FLW 923 "$unit.$vector has [dict get $size $vector] bits, which fits no slice"
    }
  }
  set extra_slots 0
  if {[lsearch -exact [lmap entry $entries {expr {[lindex $entry 1] >= $bits}}] 1] >= 0} {
    set wide_slot [llength $slots]
    incr extra_slots
  }
  if {[llength $segment_vectors] > 0} {
    set segment_slot [expr {[llength $slots] + $extra_slots}]
    incr extra_slots
  }
  # the slots are spread over the column, so that each bit's logic finds room between them
  set flop_width [expr {double([[[lindex [lindex $entries 0] 2] getMaster] getWidth]) / $units}]
  set slot_width [expr {$column_width / ([llength $slots] + $extra_slots)}]
  if {$slot_width < $flop_width + 0.108} {
    utl::error FLW 921 [format "%s needs %.1f um of a %.1f um column" $unit \
      [expr {([llength $slots] + $extra_slots) * ($flop_width + 0.108)}] $column_width]
  }
  set start [expr {$column_x1 + ($slot_width - $flop_width) / 2.0}]

  # each register gets its slot and the row of its height; where a tap or an earlier register
  # leaves no room, the nearest free site in the column, in that row or the next one
  set placements {}
  foreach entry $entries {
    lassign $entry vector bit inst
    if {$vector eq "t_q"} {
      set word [expr {$bit / 32}]
      set slot [expr {$bit % 32 < 16 ? [lsearch $slots t_q] : $wide_slot}]
      set ring_row [expr {16 * [lsearch $ring_order $word] + $bit % 16}]
      lappend placements [list $slot [expr {$ring_foot + $ring_row * $row_height}] $inst]
      continue
    }
    if {$vector in $segment_vectors} {
      set slot $segment_slot
      set height_bit [expr {32 * $bit + 16 + 2 * [lsearch $segment_vectors $vector]}]
    } elseif {$bit >= $bits} {
      set slot $wide_slot
      set height_bit [expr {$bit - $bits}]
    } else {
      set slot [lsearch $slots $vector]
      set height_bit $bit
    }
    lappend placements [list $slot [bit_y $height_bit] $inst]
  }

  # the multiplier's product and the accumulator's inputs go last, into the free sites beside the
  # ring's lower half, bit j of the five registers in rows 4j to 4j + 3
  set placements [lsort -integer -index 0 $placements]
  foreach entry $near_ring {
    lassign $entry vector bit inst
    set order [expr {[lsearch {head_q carry_q top_q product_q} $vector] + $bit / 32}]
    set row [expr {(5 * ($bit % 32) + $order) * 4 / 5}]
    lappend placements [list [lsearch $slots t_q] [expr {$ring_foot + $row * $row_height}] $inst]
  }

  # the sequencer's registers for this unit sit at the column's middle height, beside a_q of a
  # lane or stage 1 of an adder, so that their fan-out stays in the column and a single wire
  # from the sequencer crosses the band
  if {[dict exists $controls $unit]} {
    set control_slot [lsearch -glob $slots [expr {$kind eq "lane" ? "a_q" : "s1_*"}]]
    foreach inst [dict get $controls $unit] {
      lappend placements [list $control_slot [bit_y [expr {$bits / 2}]] $inst]
    }
  }

  foreach placement $placements {
    lassign $placement slot want_y inst
    set want_x [expr {round(($start + $slot * $slot_width) * $units)}]
    set width [[$inst getMaster] getWidth]
    set x -1
    foreach shift [list 0 $row_height -$row_height [expr {2 * $row_height}] [expr {-2 * $row_height}]] {
      set row [row_at $want_x [expr {$want_y + $shift}]]
      if {$row ne "NULL"} {
        set x [free_x $row $want_x $width [expr {round($column_x1 * $units)}] [expr {round($column_x2 * $units)}]]
      }
      if {$x >= 0} {
        break
      }
    }
    if {$x < 0} {
      utl::error FLW 922 "no site in its column for [$inst getName]"
    }
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    puts $sites_file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}] $column_x1 $column_x2]
    incr placed
  }
  puts [format "slice column %.2f to %.2f: %s (%s), %d registers" $column_x1 $column_x2 $unit $kind [llength $entries]]
}
close $sites_file
puts "slice placement: $placed registers in [llength $columns] columns"
