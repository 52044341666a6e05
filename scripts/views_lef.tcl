# the abstract read back with the technology LEF and held to the pins and wiring of the DEF

foreach lef $env(VIEW_LEFS) {
    read_lef $lef
}
read_lef $env(VIEW_ABSTRACT)
read_def $env(VIEW_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
    lappend ::failures $message
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

# side of a shape on the outline: west, east, south, north, or inside
proc side {box width height} {
    if {[$box xMin] <= 0} {
        return west
    } elseif {[$box xMax] >= $width} {
        return east
    } elseif {[$box yMin] <= 0} {
        return south
    } elseif {[$box yMax] >= $height} {
        return north
    }
    return inside
}

# boxes as {x1 y1 x2 y2}
proc box_text {box} {
    lassign $box x1 y1 x2 y2
    return "x [microns $x1] to [microns $x2], y [microns $y1] to [microns $y2]"
}
proc overlaps {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other other_x1 other_y1 other_x2 other_y2
    return [expr {$x1 < $other_x2 && $x2 > $other_x1 && $y1 < $other_y2 && $y2 > $other_y1}]
}
proc contains {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other other_x1 other_y1 other_x2 other_y2
    return [expr {$x1 <= $other_x1 && $y1 <= $other_y1 && $x2 >= $other_x2 && $y2 >= $other_y2}]
}

# area of a box that is outside a hole and under none of the given boxes
proc uncovered {outline hole boxes} {
    set xs {}
    set ys {}
    foreach box [concat [list $outline $hole] $boxes] {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
        foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
            set cell [list $x1 $y1 $x2 $y2]
            if {![contains $outline $cell] || [contains $hole $cell]} {
                continue
            }
            set covered 0
            foreach box $boxes {
                if {[contains $box $cell]} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                incr area [expr {($x2 - $x1) * ($y2 - $y1)}]
            }
        }
    }
    return $area
}

# outline
set abstract NULL
foreach library [$db getLibs] {
    set master [$library findMaster mle]
    if {$master ne "NULL"} {
        set abstract $master
    }
}
if {$abstract eq "NULL"} {
    puts "FAIL $env(VIEW_ABSTRACT) holds no macro mle"
    exit 1
}
set die [$block getDieArea]
set width [$abstract getWidth]
set height [$abstract getHeight]
puts "macro mle, class [$abstract getType], [microns $width] x [microns $height] um"
if {[$abstract getType] ne "BLOCK"} {
    fail "class [$abstract getType], not BLOCK"
}
if {$width != [$die dx] || $height != [$die dy]} {
    fail "size [microns $width] x [microns $height] um, the DEF's die [microns [$die dx]] x [microns [$die dy]] um"
}

# pins of the DEF, by name: {sides layers}, and the supply nets' M9 shapes
set expected {}
set supply_straps {}
foreach bterm [$block getBTerms] {
    set sides {}
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer eq "M9"} {
                    dict incr supply_straps [$bterm getName]
                }
                continue
            }
            lappend sides [side $box [$die dx] [$die dy]]
            lappend layers $layer
        }
    }
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set expected [$bterm getName] [list [lsort -unique $sides] [lsort -unique $layers]]
    }
}

# pins of the abstract
set found {}
set supplies {}
set by_side {}
foreach mterm [$abstract getMTerms] {
    set name [$mterm getName]
    set sides {}
    set layers {}
    set straps 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            lappend sides [side $box $width $height]
            lappend layers $layer
            incr straps [expr {$layer eq "M9"}]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] [lsort -unique $layers] $straps]
        continue
    }
    dict set found $name [list [lsort -unique $sides] [lsort -unique $layers]]
    dict incr by_side "[lsort -unique $sides] [lsort -unique $layers]"
}
puts "signal pins: [dict size $found] in the abstract, [dict size $expected] in the DEF"
dict for {key count} $by_side {
    puts [format "  %-14s %-10s %4d" [lindex $key 0] [lrange $key 1 end] $count]
}
if {[dict size $found] != [dict size $expected]} {
    fail "[dict size $found] signal pins, the DEF has [dict size $expected]"
}
set misplaced 0
dict for {name place} $expected {
    if {![dict exists $found $name]} {
        fail "pin $name is missing"
    } elseif {[dict get $found $name] ne $place} {
        incr misplaced
        if {$misplaced <= 10} {
            fail "pin $name on [dict get $found $name], the DEF has it on $place"
        }
    }
}
if {$misplaced > 10} {
    fail "[expr {$misplaced - 10}] more pins off their side or layer"
}
dict for {name place} $found {
    if {![dict exists $expected $name]} {
        fail "pin $name is not in the DEF"
    }
}

# supply pins
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
        fail "no supply pin $name"
        continue
    }
    lassign [dict get $supplies $name] use layers straps
    set wanted [expr {[dict exists $supply_straps $name] ? [dict get $supply_straps $name] : 0}]
    puts "supply $name: $use, shapes on $layers, $straps on M9 (the DEF has $wanted)"
    if {$use ne $type} {
        fail "supply $name is $use, not $type"
    }
    if {$straps == 0 || $straps != $wanted} {
        fail "supply $name has $straps shapes on M9, the DEF has $wanted"
    }
}

# layers with metal in the DEF: routed nets, supply wiring and the pins
set used {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                dict set used [[$decoder getLayer] getName] 1
            }
        }
    }
    foreach special [$net getSWires] {
        foreach segment [$special getWires] {
            if {[$segment getTechLayer] ne "NULL"} {
                dict set used [[$segment getTechLayer] getName] 1
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set used [[$box getTechLayer] getName] 1
        }
    }
}
set used [lsort -dictionary [lmap layer [dict keys $used] {
    expr {[[[$db getTech] findLayer $layer] getType] eq "ROUTING" ? $layer : [continue]}
}]]

# obstructions
set blocked {}
foreach box [$abstract getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict lappend blocked [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "metal in the DEF: $used"
puts "obstructions: [lsort -dictionary [dict keys $blocked]]"
foreach layer $used {
    if {![dict exists $blocked $layer]} {
        fail "no obstruction on $layer, which the block uses"
    }
}

# keep-out square and mesh opening
source [file join [file dirname [info script]] views_keepout.tcl]
lassign [keepout_boxes $block] square opening
puts "keep-out square: [box_text $square]"
puts "mesh opening: [box_text $opening]"

# a blockage of the DEF over the square, for placement or on M1 to M7, must cover all of it
set blockages [lmap blockage [$block getBlockages] {list placement [$blockage getBBox]}]
foreach obstruction [$block getObstructions] {
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    if {$layer in {M1 M2 M3 M4 M5 M6 M7}} {
        lappend blockages [list $layer [$obstruction getBBox]]
    }
}
foreach blockage $blockages {
    lassign $blockage kind box
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[overlaps $box $square]} {
        puts "blockage of the DEF on the square: $kind, [box_text $box]"
        if {![contains $box $square]} {
            fail "the DEF's $kind blockage over the keep-out ([box_text $box]) leaves part of the square open"
        }
    }
}

# each layer open over its hole and obstructed over the rest of the outline
puts "obstructions around the keep-out:"
set outline [list 0 0 $width $height]
set holes [keepout_holes $block]
dict for {layer entry} $holes {
    lassign $entry name hole
    if {![dict exists $blocked $layer]} {
        continue
    }
    set boxes [dict get $blocked $layer]
    set over [llength [lmap box $boxes {expr {[overlaps $box $hole] ? 1 : [continue]}}]]
    set open [format %.3f [expr {double([uncovered $outline $hole $boxes]) / $units / $units}]]
    puts [format "  %-3s %2d rectangles, %d over the %s, %s um2 open outside it" $layer [llength $boxes] $over $name $open]
    if {$over} {
        fail "obstruction on $layer over the $name"
    }
    if {$open > 0} {
        fail "$layer leaves $open um2 of the outline unobstructed outside the $name"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "FAIL: abstract $env(VIEW_ABSTRACT), [llength $failures] faults"
    exit 1
}
puts "pass: abstract $env(VIEW_ABSTRACT)"
