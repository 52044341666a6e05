read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the first register of the sites file moved 20 um east
set sites [open $::env(FAULT_SITES)]
gets $sites header
gets $sites line
close $sites
set name [lindex [split $line \t] 0]
set inst [$block findInst $name]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 20 * $units}] $y
$inst setPlacementStatus $status
puts "moved $name 20 um east"

write_db $::env(FAULT_DB_OUT)
