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

# obstructions, and whether they close the keep-out square
set keepout_x1 [expr {$width / 3 - 20 * $units}]
set keepout_y1 [expr {$height / 4 - 20 * $units}]
set keepout_x2 [expr {$keepout_x1 + 40 * $units}]
set keepout_y2 [expr {$keepout_y1 + 40 * $units}]
set blocked {}
set closed {}
foreach box [$abstract getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
    }
    dict set blocked [$layer getName] 1
    if {[$box xMin] < $keepout_x2 && [$box xMax] > $keepout_x1 && [$box yMin] < $keepout_y2 && [$box yMax] > $keepout_y1} {
        dict set closed [$layer getName] 1
    }
}
set blocked [lsort -dictionary [dict keys $blocked]]
puts "metal in the DEF: $used"
puts "obstructions: $blocked"
puts "obstructions over the keep-out square: [lsort -dictionary [dict keys $closed]]"
foreach layer $used {
    if {$layer ni $blocked} {
        fail "no obstruction on $layer, which the block uses"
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
