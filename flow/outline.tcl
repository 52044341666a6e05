# outline from the synthesized area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]

# the outline was fixed at RTL freeze from the frozen netlist's area; a later netlist keeps it
if {[info exists ::env(FROZEN_OUTLINE)]} {
  lassign $::env(FROZEN_OUTLINE) sites rows
} else {
  set core_area [expr {$area / $::env(FLOOR_UTILIZATION)}]
  set rows [expr {round(sqrt($core_area / $::env(FLOOR_ASPECT)) / $row_height)}]
  set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
}
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]

# die and core are one rectangle
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
puts [format "outline: synthesized area %.1f um2, %.2f x %.2f um (%d sites, %d rows), %.1f%% utilization" \
  $area $width $height $sites $rows [expr {100.0 * $area / ($width * $height)}]]
