# abstract and netlists of the final layout

foreach lef $env(VIEW_LEFS) {
    read_lef $lef
}
read_def $env(VIEW_DEF)

write_abstract_lef -bloat_occupied_layers $env(VIEW_OUT)/mle.lef

# physical-only cells: fill, taps, decaps and end caps, the masters without a signal pin
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {$signals == 0} {
            dict set physical [$master getName] 1
        }
    }
}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $physical $name]} {
        regexp {^[A-Z]+} $name family
        dict incr counts $family
    }
}
dict for {family count} $counts {
    puts [format "physical-only %-8s %6d" $family $count]
}

write_verilog -remove_cells [dict keys $physical] $env(VIEW_OUT)/mle.v
write_verilog -include_pwr_gnd $env(VIEW_OUT)/mle_physical.v
