# a SPEF view read onto the final netlist, with a bound on the loaded nets it leaves unannotated

foreach library $env(VIEW_LIBS) {
    read_liberty $library
}
read_verilog $env(VIEW_NETLIST)
link_design $env(VIEW_TOP)
read_spef $env(VIEW_SPEF)

with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts $report
    puts "FAIL: no annotation counts from report_parasitic_annotation"
    exit 1
}

# A driver whose net reaches no other pin (an unread input port, a spare tie cell, an unused
# adder output) has no wire to annotate, so only the loaded ones count
set loaded {}
set loadless 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    set pins 0
    if {$pin ne "NULL"} {
        set others [$pin connected_pin_iterator]
        while {[$others has_next]} {
            $others next
            incr pins
        }
        $others finish
    }
    if {$pins > 1} {
        lappend loaded $name
    } else {
        incr loadless
    }
}

set nets [llength [get_nets *]]
puts "nets: $nets"
puts "drivers without parasitics: $unannotated, $loadless of them with no load"
puts "drivers with parasitics in part: $partial"
foreach name [lrange $loaded 0 19] {
    puts "  unannotated, loaded: $name"
}
set missing [expr {[llength $loaded] + $partial}]
set limit $env(VIEW_UNANNOTATED)
set verdict [expr {$missing <= $limit ? "pass" : "FAIL"}]
puts "$verdict: SPEF $env(VIEW_SPEF), $missing loaded nets without full parasitics, at most $limit allowed"
exit [expr {$verdict ne "pass"}]
