# setup and hold slack at every port, of the block or of a wrapper around its timing model

if {[info exists env(VIEW_MODEL)]} {
    read_liberty $env(VIEW_MODEL)

    # wrapper with the model's own ports, buses kept whole
    set cell [lindex [get_lib_cells */mle] 0]
    if {$cell eq ""} {
        error "$env(VIEW_MODEL) has no cell mle"
    }
    set names {}
    set declarations {}
    set members [$cell liberty_port_iterator]
    while {[$members has_next]} {
        set port [$members next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set range ""
        if {[$port is_bus]} {
            regexp {\[\d+:\d+\]} [$port bus_name] range
        }
        lappend names [$port name]
        lappend declarations "  [get_property $port direction] $range [$port name];"
    }
    $members finish
    set wrapper [file rootname $env(VIEW_FIGURES)]_wrapper.v
    set file [open $wrapper w]
    puts $file "module mle_wrapper ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  mle u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $file endmodule
    close $file
    read_verilog $wrapper
    link_design mle_wrapper
} else {
    foreach library $env(VIEW_LIBS) {
        read_liberty $library
    }
    read_verilog $env(VIEW_NETLIST)
    link_design mle
    if {$env(VIEW_SPEF) ne ""} {
        read_spef $env(VIEW_SPEF)
    }
}

# The port delays are taken from the clock ports' edges, not from the mean clock arrival at the
# registers, because the wrapper has no register to refer to. The derates stay on both sides: the
# model's setup and hold arcs hold the block's derates already, and its delay arcs are written
# without them, to be derated like any cell at the level above.
set ::clock_tree_built 0
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -through [all_inputs -no_clocks] -group_path_count 1
report_checks -path_delay min -through [all_inputs -no_clocks] -group_path_count 1
report_checks -path_delay max -to [all_outputs] -group_path_count 1
report_checks -path_delay min -to [all_outputs] -group_path_count 1

# a port held by case analysis, driven by a constant or joined to nothing counts as untimed
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set file [open $env(VIEW_FIGURES) w]
puts $file "port\tdirection\tsetup\thold"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set pin [sta::get_port_pin $port]
    set pins 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        $others next
        incr pins
    }
    $others finish
    if {$pins < 2 || [sta::pin_sim_logic_value $pin] in {0 1}} {
        set setup INF
        set hold INF
    } else {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
    }
    puts $file "$name\t[get_property $port direction]\t$setup\t$hold"
}
close $file
puts "[llength [get_ports *]] ports written to $env(VIEW_FIGURES)"
