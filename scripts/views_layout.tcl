# abstract and netlists of the final layout

foreach lef $env(VIEW_LEFS) {
    read_lef $lef
}
read_def $env(VIEW_DEF)

write_abstract_lef -bloat_occupied_layers $env(VIEW_OUT)/mle.lef

# obstructions around the keep-out
# The writer obstructs the whole outline on every layer. Each rectangle on M1 to M9 is rewritten
# as the pieces of it that lie outside the square or the mesh opening. The halo stays obstructed, so
# the chip is offered the square it reserved and no more.
source [file join [file dirname [info script]] views_keepout.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set holes [keepout_holes $block]

# pieces of a box outside a hole
proc outside {box hole} {
    lassign $box x1 y1 x2 y2
    lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
    if {$hole_x1 >= $x2 || $hole_x2 <= $x1 || $hole_y1 >= $y2 || $hole_y2 <= $y1} {
        return [list $box]
    }
    set inner_y1 [expr {max($y1, $hole_y1)}]
    set inner_y2 [expr {min($y2, $hole_y2)}]
    set pieces [list \
        [list $x1 $y1 $x2 $inner_y1] [list $x1 $inner_y2 $x2 $y2] \
        [list $x1 $inner_y1 [expr {max($x1, $hole_x1)}] $inner_y2] \
        [list [expr {min($x2, $hole_x2)}] $inner_y1 $x2 $inner_y2]]
    return [lmap piece $pieces {
        lassign $piece piece_x1 piece_y1 piece_x2 piece_y2
        expr {$piece_x2 > $piece_x1 && $piece_y2 > $piece_y1 ? $piece : [continue]}
    }]
}

proc lef_microns {value} {
    return [string trimright [string trimright [format %.3f [expr {double($value) / $::units}]] 0] .]
}

set file [open $env(VIEW_OUT)/mle.lef]
set lines [split [read -nonewline $file] \n]
close $file
set output {}
set obstructions 0
set layer ""
set opened {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq "OBS"} {
        set obstructions 1
    } elseif {$obstructions && $words eq "END"} {
        set obstructions 0
    } elseif {$obstructions && [lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
    }
    if {!$obstructions || [lindex $words 0] ne "RECT" || ![dict exists $holes $layer]} {
        lappend output $line
        continue
    }
    set box [lmap value [lrange $words 1 4] {expr {round($value * $units)}}]
    foreach piece [outside $box [lindex [dict get $holes $layer] 1]] {
        lappend output [format "     RECT  %s ;" [join [lmap value $piece {lef_microns $value}]]]
        dict incr opened $layer
    }
}
set file [open $env(VIEW_OUT)/mle.lef w]
puts $file [join $output \n]
close $file
dict for {layer count} $opened {
    lassign [dict get $holes $layer] name hole
    puts "obstruction $layer: $count rectangles, opened over the $name [join [lmap value $hole {lef_microns $value}]]"
}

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
