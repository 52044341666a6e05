# scripted registers against their sites: at least 95% within 2 um, none out of its column
read_db $::env(SLICE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set sites [open $::env(SLICE_SITES)]
gets $sites header
set total 0
set near 0
set outside {}
set missing {}
set worst 0.0
while {[gets $sites line] >= 0} {
  if {$line eq ""} {
    continue
  }
  if {[llength [split $line \t]] != 5} {
    puts "slice check: unreadable line '$line'"
    exit 1
  }
  lassign [split $line \t] name site_x site_y column_west column_east
  incr total
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot(double($x) / $units - $site_x, double($y) / $units - $site_y)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance <= 2.0} {
    incr near
  }
  set box [$inst getBBox]
  if {[$box xMin] < round($column_west * $units) || [$box xMax] > round($column_east * $units)} {
    lappend outside $name
  }
}
close $sites

set share [expr {$total > 0 ? 100.0 * $near / $total : 0.0}]
set verdict [expr {$total > 0 && $share >= 95.0 && [llength $outside] == 0 && [llength $missing] == 0 ? "pass" : "FAIL"}]
foreach name [lrange $outside 0 9] {
  puts "slice check: out of its column: $name"
}
foreach name [lrange $missing 0 9] {
  puts "slice check: missing: $name"
}
puts [format "slice check %s: %d of %d registers (%.2f%%) within 2 um of their sites, %d out of their columns, %d missing, farthest %.2f um" \
  $verdict $near $total $share [llength $outside] [llength $missing] $worst]
exit [expr {$verdict eq "pass" ? 0 : 1}]
