# gatesyn tools/synth.tcl OUT THREADS ?NAME=VALUE ..?
# run from the project's root; the words after THREADS override parameters of the top
lassign $argv out threads
set overrides [lrange $argv 2 end]
file mkdir $out

# design.json is read for its top-level keys only, so the bench's own lists are never taken
proc design_value {text key} {
    set depth 0
    set quoted 0
    set length [string length $text]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $text $i]
        if {$quoted} {
            if {$char eq "\\"} { incr i } elseif {$char eq "\""} { set quoted 0 }
            continue
        }
        switch -- $char {
            "\{" - "\[" { incr depth }
            "\}" - "\]" { incr depth -1 }
            "\"" {
                if {$depth == 1 && [regexp -start $i "\\A\"$key\"\\s*:\\s*" $text match]} {
                    set start [expr {$i + [string length $match]}]
                    return [string range $text $start [value_end $text $start]]
                }
                set quoted 1
            }
        }
    }
    error "design.json has no key $key"
}

proc value_end {text start} {
    set depth 0
    set quoted 0
    for {set i $start} {$i < [string length $text]} {incr i} {
        set char [string index $text $i]
        if {$quoted} {
            if {$char eq "\\"} { incr i } elseif {$char eq "\""} { set quoted 0 }
            continue
        }
        switch -- $char {
            "\{" - "\[" { incr depth }
            "\}" - "\]" { incr depth -1; if {$depth == 0} { return $i } }
            "\"" { set quoted 1 }
            "," { if {$depth == 0} { return [expr {$i - 1}] } }
        }
    }
    return [expr {[string length $text] - 1}]
}

proc strings {value} {
    lmap {match word} [regexp -all -inline {"((?:[^"\\]|\\.)*)"} $value] { set word }
}

set channel [open design.json]
set design [read $channel]
close $channel
set top [lindex [strings [design_value $design top]] 0]
set sources [strings [design_value $design files]]
set includes [strings [design_value $design inc]]

# libraries, slow corner
# LVT first, as the layout reads them; the SRAM's Liberty last, since the first file sets the
# units (ps, fF) and the SRAM's are ns and pF
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# cells
# the platform's bars, plus flip-flops without a scan twin (DFFHQx4, DFFLQx4) and flip-flops
# other than LVT, so that every register can be swapped for an LVT scan flop after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_thread_count $threads

# design
set read [list -top $top]
foreach folder $includes { lappend read -include $folder }
foreach word $overrides { lappend read -parameter $word }
read_rtl {*}$read {*}$sources

# registers stay one to one with the RTL, in their own polarity, for the layout's slice
# script and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n axil_rst_n}

# modules keep their names for the reports, with logic optimised across their borders
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/flow.sdc

# port budgets count from the mean clock arrival at the registers, so the clocks are taken to
# reach the registers on their edges, with no tree for the ports to lose
set_clock_latency 0 [all_clocks]

# clock gates from the RTL stay even where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_*"]

# aim at 0.8 of the period, the least that the estimate takes: left at the full period, every
# path is sized down until it just meets, and the wires of the field then take it over
set_layout_estimate -figures {aim 0.8}

synthesize -effort high -stages $out/stages

# netlist and constraints
write_netlist -flat -paths $out/mle.v
write_register_record -flat $out/registers.tsv
set channel [open constraints/flow.sdc]
set constraints [netlist_names [read $channel]]
close $channel
set channel [open $out/mle.sdc w]
puts -nonewline $channel $constraints
close $channel

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
report_cell_usage > $out/cells_by_module.txt
write_cell_counts -netlist $out/mle.v -top $top $out/cells_by_type.txt

# count and area by threshold voltage, from the netlist as written
set count_by {LVT 0 RVT 0 SLVT 0 macro 0}
set area_by {LVT 0 RVT 0 SLVT 0 macro 0}
set channel [open $out/cells_by_type.txt]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)$} $line -> cells area master] || $master eq "cells"} continue
    set flavour macro
    foreach {suffix name} {_L LVT _R RVT _SL SLVT} {
        if {[string match *_ASAP7_75t$suffix $master]} { set flavour $name }
    }
    dict incr count_by $flavour $cells
    dict set area_by $flavour [expr {[dict get $area_by $flavour] + $area}]
}
close $channel
set total 0
set total_area 0
foreach flavour {LVT RVT SLVT macro} {
    incr total [dict get $count_by $flavour]
    set total_area [expr {$total_area + [dict get $area_by $flavour]}]
}

# count and area by instance, two levels deep, from the timing view; it also counts the buffers
# that are left to layout (FLOW-045), so its sum can exceed the netlist's
set instance_count {}
set instance_area {}
foreach cell [get_cells *] {
    set path [lrange [split [get_full_name $cell] /] 0 end-1]
    set instance [expr {[llength $path] ? [join [lrange $path 0 1] /] : "top"}]
    if {![dict exists $instance_count $instance]} {
        dict set instance_count $instance 0
        dict set instance_area $instance 0
    }
    dict incr instance_count $instance
    dict set instance_area $instance [expr {[dict get $instance_area $instance] + [get_property $cell area]}]
}

set channel [open $out/summary.txt w]
puts $channel [format "%-10s %8s %7s %12s" flavour cells share area_um2]
foreach flavour {LVT RVT SLVT macro} {
    set cells [dict get $count_by $flavour]
    puts $channel [format "%-10s %8d %6.1f%% %12.1f" $flavour $cells [expr {100.0 * $cells / $total}] [dict get $area_by $flavour]]
}
puts $channel [format "%-10s %8d %7s %12.1f" all $total "" $total_area]
puts $channel ""
puts $channel [format "%-44s %8s %12s" instance cells area_um2]
foreach instance [lsort -dictionary [dict keys $instance_count]] {
    set cells [dict get $instance_count $instance]
    if {$cells < 100 && [string match */* $instance]} continue
    puts $channel [format "%-44s %8d %12.1f" $instance $cells [dict get $instance_area $instance]]
}
close $channel
