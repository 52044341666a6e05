set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# macros by bank and third
# a bank's macros hold thirds 0 to 2 of the 384-bit word; the sram wrapper's index gives the third
set banks {S0 S1 C0 C1 C2 C3}
set macro_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp -nocase {bank_?([sc][0-3])} $name -> label]} {
    set bank [string toupper $label]
  } elseif {[regexp {bank[^./]*\[([0-5])\]} $name -> index]} {
    set bank [lindex $banks $index]
  } else {
    utl::error FLW 901 "macro $name belongs to no known bank"
  }
  # the third is the index between the bank and the macro, as g_macro[1] or u_sram1
  set below [string range $name [string first . $name [string first bank $name]] end]
  if {![regexp {(?:\[([0-2])\]|sram_?([0-2]))[^\[]*$} $below -> index sram_index]} {
    utl::error FLW 902 "macro $name has no third index"
  }
  set third [expr {$index ne "" ? $index : $sram_index}]
  if {[dict exists $macro_of "$bank $third"]} {
    utl::error FLW 903 "two macros for $bank third $third"
  }
  dict set macro_of "$bank $third" $inst
  set macro_master [$inst getMaster]
}
if {[dict size $macro_of] != 18} {
  utl::error FLW 904 "found [dict size $macro_of] of 18 macros"
}
set macro_width [expr {double([$macro_master getWidth]) / $units}]
set macro_height [expr {double([$macro_master getHeight]) / $units}]

# stacks
# two macros high, flush with the north edge; the lower edge sits on the M4 pitch so that
# the macro pins land on tracks
# a channel holds four macros' bank registers and hold buffers at about a third of its rows, and
# each of its rows ends in tap cells; every 5 um taken from a channel widens the field, whose east
# passage beside the keep-out is the layout's tightest place
set strip 15.0
set channel 10.0
set upper_y [expr {floor(($height - $macro_height) / 0.048) * 0.048}]
# the lower macro stands 20 M4 tracks below the upper one: its clock and enable pins sit at its
# top edge and the upper macro's first read pin beside its supply pin at the bottom, and with the
# two abutting the router left spacing faults at every seam
set seam 0.96
set lower_y [expr {$upper_y - $macro_height - $seam}]

# stacks in order from the west strip and from the east edge, each with the gap to the one
# before it: a channel between stacks that face each other, none where two stand back to back
set west_stacks [list W1 0 W2 0]
set east_stacks [list E7 0 E6 $channel E5 0 E4 $channel E3 0 E2 $channel E1 0]
set stack_x [dict create]
set x $strip
foreach {stack gap} $west_stacks {
  set x [expr {$x + $gap}]
  dict set stack_x $stack $x
  set x [expr {$x + $macro_width}]
}
set x $width
foreach {stack gap} $east_stacks {
  set x [expr {$x - $gap - $macro_width}]
  dict set stack_x $stack $x
}

set pin_side [dict create]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step

# stack, upper macro, lower macro: bank, third, orientation
# R0 has the pins on the west edge and MY on the east; W1 faces the west strip, and W2 and E1
# face the field
set stacks {
  W1 {C0 2 R0} {C0 0 R0}
  W2 {C1 2 MY} {C0 1 MY}
  E1 {S0 2 R0} {S0 0 R0}
  E2 {S1 2 MY} {S0 1 MY}
  E3 {S1 1 R0} {S1 0 R0}
  E4 {C1 1 MY} {C1 0 MY}
  E5 {C2 2 R0} {C2 0 R0}
  E6 {C3 2 MY} {C2 1 MY}
  E7 {C3 1 R0} {C3 0 R0}
}
foreach {stack upper lower} $stacks {
  set x [dict get $stack_x $stack]
  foreach place [list $upper $lower] y [list $upper_y $lower_y] {
    lassign $place bank third orient
    set inst [dict get $macro_of "$bank $third"]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

    # a macro turned upside down has its pins between M4 tracks; it moves down onto them
    set pin_y [expr {([[[$inst findITerm clk] getBBox] yMin] + [[[$inst findITerm clk] getBBox] yMax]) / 2}]
    set off_track [expr {($pin_y - $m4_origin) % $m4_step}]
    if {$off_track != 0} {
      lassign [$inst getLocation] inst_x inst_y
      $inst setPlacementStatus PLACED
      $inst setLocation $inst_x [expr {$inst_y - $off_track}]
    }
    $inst setPlacementStatus FIRM
    dict set pin_side $inst [expr {$orient eq "R0" ? "west" : "east"}]
  }
  puts [format "stack %s at x %.2f: %s, %s" $stack $x $upper $lower]
}
set field_west [expr {[dict get $stack_x W2] + $macro_width}]
set field_east [dict get $stack_x E1]

# bank registers
# each macro's own registers (address, write data, read data) stay in the channel its pins
# face, beside the macro; the macros of W2 and E1 face the field, and theirs take a 6 um strip
# at the field's edge, which leaves the rest of those rows to the first and last slice columns
set field_strip 6.0
set channel_region [dict create]
dict for {inst side} $pin_side {
  set box [$inst getBBox]
  set scope [regsub {[./][^./]+[./][^./]+$} [$inst getName] {}]
  if {$side eq "west" && abs([$box xMin] - [dbu $field_east]) < [dbu 1.0]} {
    set x2 [$box xMin]
    set x1 [expr {$x2 - [dbu $field_strip]}]
  } elseif {$side eq "west"} {
    set x2 [$box xMin]
    set x1 [expr {$x2 - [dbu $channel]}]
  } elseif {abs([$box xMax] - [dbu $field_west]) < [dbu 1.0]} {
    set x1 [$box xMax]
    set x2 [expr {$x1 + [dbu $field_strip]}]
  } else {
    set x1 [$box xMax]
    set x2 [expr {$x1 + [dbu $channel]}]
  }
  # the two macros that face each other across a channel share one region, since regions
  # must not overlap
  set key [list $x1 [$box yMin] $x2 [$box yMax]]
  if {![dict exists $channel_region $key]} {
    set region [odb::dbRegion_create $block "channel_[dict size $channel_region]"]
    odb::dbBox_create $region {*}$key
    $region setRegionType INCLUSIVE
    dict set channel_region $key $region
  }
  set region [dict get $channel_region $key]
  set members 0
  foreach member [$block getInsts] {
    set member_name [$member getName]
    if {$member ne $inst && [string first $scope $member_name] == 0 &&
        [string index $member_name [string length $scope]] in {. /}} {
      $region addInst $member
      incr members
    }
  }
  puts [format "channel region %.2f to %.2f for %s: %d cells" \
    [expr {double($x1) / $units}] [expr {double($x2) / $units}] $scope $members]
}

# keep-out
# no cells in the square and its halo, and no wire of the block on M1 to M7 over either
set keepout_x [expr {$width / 3.0 - 20.0}]
set keepout_y [expr {$height / 4.0 - 20.0}]
set halo 2.0
set guard_x1 [expr {$keepout_x - $halo}]
set guard_y1 [expr {$keepout_y - $halo}]
set guard_x2 [expr {$keepout_x + 40.0 + $halo}]
set guard_y2 [expr {$keepout_y + 40.0 + $halo}]
if {$guard_x1 < $field_west} {
  utl::error FLW 905 [format "keep-out halo at x %.2f meets the west block at %.2f" $guard_x1 $field_west]
}
odb::dbBlockage_create $block [dbu $guard_x1] [dbu $guard_y1] [dbu $guard_x2] [dbu $guard_y2]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $guard_x1] [dbu $guard_y1] [dbu $guard_x2] [dbu $guard_y2]
}

# the field west of the halo must hold tapped rows
if {$guard_x1 - $field_west < 14.5} {
  utl::error FLW 907 [format "%.2f um between the west block and the halo, too narrow for tapped rows" [expr {$guard_x1 - $field_west}]]
}

# rows
# rows are cut out of both areas, so that no tap, filler or cell can land there
proc cut_rows_over {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set cut_x1 [dbu $x1]
  set cut_x2 [dbu $x2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2 || [$box yMax] <= [dbu $y1] || [$box yMin] >= [dbu $y2]} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set end_x [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_x1 - $origin_x) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$origin_x + (($cut_x2 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($end_x - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $pitch
    }
  }
}
cut_rows_over $guard_x1 $guard_y1 $guard_x2 $guard_y2

# wires that pass the keep-out turn at the halo's corners, and the router's last faults sat
# within 2 um of them; the placer keeps its cells out of a 4 um square at each corner so that
# fewer pins crowd the turning wires. The squares are soft, since the end-cap taps of the rows
# and some scripted registers stand in them
set corner 4.0
foreach {x y} [list $guard_x1 $guard_y1 $guard_x2 $guard_y1 $guard_x1 $guard_y2 $guard_x2 $guard_y2] {
  set x1 [expr {$x == $guard_x1 ? $x - $corner : $x}]
  set y1 [expr {$y == $guard_y1 ? $y - $corner : $y}]
  set corner_blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu [expr {$x1 + $corner}]] [dbu [expr {$y1 + $corner}]]]
  $corner_blockage setSoft
}

puts [format "keep-out %.2f %.2f to %.2f %.2f, halo %.1f; field %.2f to %.2f" \
  $keepout_x $keepout_y [expr {$keepout_x + 40}] [expr {$keepout_y + 40}] $halo $field_west $field_east]

# pins
# buses in bit order at 0.288 um, alternating M4 and M6
proc port_order {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_column {names x y {pitch 0.288}} {
  set layers {M4 M6}
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] \
      -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
    incr index
  }
  return $y
}

set west_bus [concat [port_order s_axis_tdata*] {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser}]
set next_y [place_column $west_bus 0 1.0]
set west_lite [port_order s_axil_*]
place_column [concat $west_lite [port_order axil_*]] 0 [expr {$next_y + 2.0}]

# the output pins stay in the south band, since E7 closes M4 at the east edge above it; at
# 0.192 um each layer keeps a pitch of 0.384 um, 8 M4 and 6 M6 tracks
set east_bus [concat [port_order m_axis_tdata*] {m_axis_tvalid m_axis_tready m_axis_tlast}]
place_column $east_bus $width 1.0 0.192

# scan ports at the heights of their chains' bands; chain 0 is the axil_clk chain
set band [expr {$height / 15.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set y [expr {$chain == 0 ? $height - 2.0 : ($chain - 0.5) * $band}]
  place_pin -pin_name scan_in\[$chain\] -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M6 -location [list $width $y] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M6 -location [list 0 [expr {$height / 2.0}]] -force_to_die_boundary
place_pin -pin_name test_mode -layer M6 -location [list 0 [expr {$height / 2.0 + 1.0}]] -force_to_die_boundary

# clk and rst_n on the south edge, between the keep-out and the east block
set clock_x [expr {($guard_x2 + $field_east) / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 2.0}] 0] -force_to_die_boundary

foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {FIRM LOCKED COVER PLACED}} {
      set placed 1
    }
  }
  if {!$placed} {
    utl::error FLW 906 "port [$bterm getName] has no place on an edge"
  }
}
