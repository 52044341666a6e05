# setup misses of a layout database by class, with what bounds each class's worst path
# CLASS_DB the database (it holds the technology and cells); CLASS_SDC its constraints;
# CLASS_LIBS the slow libraries; CLASS_TREE 1 behind a clock tree; CLASS_PARASITICS placement,
# global_routing (with GRT_SETTINGS, the flow's layer settings) or spef:FILE; CLASS_OUT the list
# of failing endpoints; CLASS_FAILING the router's own table of them; CLASS_PATHS paths in full
# for each class (default 1), printed
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
# behind a clock tree the clocks are propagated and the port budgets count from the mean register
# latency, as in the flow after its tree
if {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLASS_SDC)
set parasitics $::env(CLASS_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
  read_sdc $::env(CLASS_SDC)
} elseif {$parasitics eq "global_routing"} {
  # the guides are not kept in the database, so the routes are found again
  source $::env(GRT_SETTINGS)
  global_route -allow_congestion
  estimate_parasitics -global_routing
  read_sdc $::env(CLASS_SDC)
} elseif {[string match spef:* $parasitics]} {
  read_spef [string range $parasitics 5 end]
} else {
  error "CLASS_PARASITICS: placement, global_routing or spef:FILE, not $parasitics"
}
set full_paths [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 1}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the class of a path, from its start and end: a register's or macro's instance name, or a port
proc path_class {start end start_port end_port} {
  foreach name [list $start $end] port [list $start_port $end_port] {
    if {$port && [regexp {^(rst_n|axil_rst_n|test_mode)$} $name]} { return "reset and test bypass" }
    if {!$port && [regexp {^(rst_[a-z]+_q|u_core_reset_sync|u_axil_reset_sync|rst_axil_q)} $name]} { return "reset and test bypass" }
  }
  foreach name [list $start $end] port [list $start_port $end_port] {
    if {$port && [regexp {^(s_axis_|m_axis_)} $name]} { return "stream ports" }
    if {$port && [regexp {^s_axil_} $name]} { return "register interface" }
  }
  if {[regexp {^u_csr\.} $start] || [regexp {^u_csr\.} $end]} { return "register interface" }
  # the write and address registers of a bank and the macro's own pins, from any source
  if {[regexp {^g_bank\[\d\]\.u_bank\.g_macro\[\d\]\.(wdata_q|addr_q|ce_q|we_q)} $end] || [regexp {u_sram} $end]} {
    return "SRAM address and data in"
  }
  if {[regexp {^g_bank\[(\d)\]} $start -> bank]} {
    if {$bank < 2} { return "scratch-bank read to lane operand" }
    return "coefficient read"
  }
  if {[regexp {^u_xbar\.} $start]} {
    if {[regexp {^u_xbar\.g_destination\[(\d)\]} $start -> destination] && $destination < 3} {
      return "scratch-bank read to lane operand"
    }
    return "crossbar"
  }
  if {[regexp {^u_xbar\.} $end]} { return "crossbar" }
  if {[regexp {^g_group\[\d\]\.u_group\.u_lane\d\.(t_q|head_q|top_q|carry_q|acc_)} $end]} { return "lane accumulate" }
  if {[regexp {^g_group} $end]} { return "lane multiply and reduction" }
  if {[regexp {^g_adder} $start] || [regexp {^g_adder} $end]} { return "add/subtract units" }
  if {[regexp {^(u_sequencer|u_schedule|u_status)} $start] || [regexp {^(u_sequencer|u_schedule|u_status)} $end]} {
    return "sequencer and control"
  }
  if {[regexp {^(u_host_in|u_host_out)} $start] || [regexp {^(u_host_in|u_host_out)} $end]} { return "stream units" }
  return "other"
}

proc pin_point {pin} {
  global block dbu
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL"} { return {} }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set report [open $::env(CLASS_OUT) w]
puts $report "# setup misses of $::env(CLASS_DB) with $parasitics parasitics, $::env(CLASS_SDC)"
puts $report "# one line per failing endpoint, tab-separated: class, slack, stages, cell and wire delay of the data"
puts $report "# path, launch latency, macro clock-to-output, start-to-end distance (um), start, end, end pin"
set classes {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start_port [get_property $start_pin is_port]
  set end_port [get_property $end_pin is_port]
  set start [expr {$start_port ? [get_full_name $start_pin] : [get_full_name [get_property $start_pin instance]]}]
  set end [expr {$end_port ? [get_full_name $end_pin] : [get_full_name [get_property $end_pin instance]]}]
  set class [path_class $start $end $start_port $end_port]
  # the points run from the clock's source through its tree to the startpoint; the data path
  # starts there, and the arrival there is the launch latency
  set points [get_property $path_end points]
  set start_name [get_full_name $start_pin]
  set launch 0.0
  set data 0
  set stages 0
  set cell_delay 0.0
  set wire_delay 0.0
  set macro_delay 0.0
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {!$data} {
      if {[get_full_name $pin] eq $start_name} {
        set data 1
        set launch $arrival
        set previous [list $pin $arrival]
      }
      continue
    }
    lassign $previous previous_pin previous_arrival
    set delay [expr {$arrival - $previous_arrival}]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell_delay [expr {$cell_delay + $delay}]
      incr stages
      if {[get_property [get_property $pin instance] is_macro]} {
        set macro_delay [expr {$macro_delay + $delay}]
      }
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
    set previous [list $pin $arrival]
  }
  if {!$data} {
    error "path to [get_full_name $end_pin]: the startpoint $start_name is not among its points"
  }
  # clock latencies of the launch and the capture, in seconds from the timer, here in ps
  set a [pin_point $start_pin]
  set b [pin_point $end_pin]
  set distance [expr {[llength $a] && [llength $b] ? abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) : -1}]
  puts $report [format "%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s" $class $slack $stages \
    $cell_delay $wire_delay $launch $macro_delay $distance $start $end [get_full_name $end_pin]]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $start_pin $end_pin]
  }
  dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
}
puts $report ""
puts $report "# classes: failing endpoints and worst slack"
dict for {class figures} $classes {
  puts $report [format "# %-36s %6d %8.1f" $class [lindex $figures 0] [lindex $figures 1]]
}
close $report

# the router's own reading of each failing register: where the time goes and what the best wires
# would take
if {[info exists ::env(CLASS_FAILING)]} {
  report_failing_paths -format tsv -bits -file $::env(CLASS_FAILING)
}

# the worst path of each class in full
dict for {class figures} $classes {
  lassign $figures count slack start_pin end_pin
  puts "=== $class: $count endpoints, worst $slack"
  report_checks -path_delay max -from $start_pin -to $end_pin -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -group_path_count $full_paths
}
