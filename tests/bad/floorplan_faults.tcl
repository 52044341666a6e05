read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# a buffer in the middle of the keep-out square
set die [$block getDieArea]
set centre_x [expr {round(([$die xMax] / 3.0))}]
set centre_y [expr {round(([$die yMax] / 4.0))}]
foreach inst [$block getInsts] {
  if {[string match BUFx2_* [[$inst getMaster] getName]]} {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    puts "keep-out: [$inst getName] moved to [expr {double($centre_x) / $units}] [expr {double($centre_y) / $units}]"
    break
  }
}

# scan_out[3] moved from the east edge to the west edge
set bterm [$block findBTerm {scan_out[3]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y1 [$box yMin]
set y2 [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 $y1 $width $y2
$bpin setPlacementStatus PLACED
puts "pin-sides: scan_out\[3\] moved to the west edge"

# the first macro east of the field mirrored, so its pins face the macro beside it
set east_x {}
foreach inst [$block getInsts] {
  set x [lindex [$inst getLocation] 0]
  if {[[$inst getMaster] getType] eq "BLOCK" && $x > [[$block getDieArea] xMax] / 3 &&
      ($east_x eq {} || $x < $east_x)} {
    set east_x $x
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [lindex [$inst getLocation] 0] == $east_x &&
      [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $east_x [lindex [$inst getLocation] 1]
    $inst setPlacementStatus FIRM
    puts "macros: [$inst getName] mirrored at [$inst getLocation]"
    break
  }
}

# a supply strap across the opening reserved in the mesh over the keep-out
set vdd [$block findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
set half [expr {round(10.0 * $units)}]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M9] \
  [expr {$centre_x - $half}] [expr {$centre_y - 800}] [expr {$centre_x + $half}] [expr {$centre_y + 800}] STRIPE
puts "grid-opening: an M9 strap of VDD across the reserved opening"

# chain 9 cut before its scan_out gate
set gate_input [[$block findInst scan_out_gate_9] findITerm A]
$gate_input disconnect
puts "scan-chains: scan_out_gate_9 A disconnected"

write_db $::env(FAULT_DB_OUT)
