read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# a signal wire on M8, and one on M4 across the keep-out square, centred at (W/3, H/4)
set die [$block getDieArea]
set centre_x [expr {round([$die xMax] / 3.0)}]
set centre_y [expr {round([$die yMax] / 4.0)}]
foreach {layer name} {M8 fault_m8 M4 fault_keep_out} {
  set net [odb::dbNet_create $block $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint [expr {$centre_x - 10 * $units}] $centre_y
  $encoder addPoint [expr {$centre_x + 10 * $units}] $centre_y
  $encoder end
  puts "$name: 20 um of $layer wire across the keep-out centre"
}
write_db $::env(FAULT_DB_OUT)
