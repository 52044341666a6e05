# keep-out square and mesh opening, as {x1 y1 x2 y2} in database units, both centred at a third of
# the outline's width and a quarter of its height
# They are placed by that rule rather than read from a blockage, because the flow's final report
# deletes the routing blockages before it writes the DEF. The LEF read-back holds any blockage that
# the DEF still has to the square.
proc keepout_boxes {block} {
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    set centre_x [expr {[$die xMin] + round([$die dx] / 3.0)}]
    set centre_y [expr {[$die yMin] + round([$die dy] / 4.0)}]
    set boxes {}
    foreach side [list $::env(VIEW_KEEPOUT) $::env(VIEW_MESH_OPENING)] {
        set half [expr {round($side * $units / 2.0)}]
        lappend boxes [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
            [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
    }
    return $boxes
}

# layers opened over each: M1 to M7 over the square, M8 and M9 over the mesh opening
proc keepout_holes {block} {
    lassign [keepout_boxes $block] square opening
    set holes {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        dict set holes $layer [list square $square]
    }
    foreach layer {M8 M9} {
        dict set holes $layer [list "mesh opening" $opening]
    }
    return $holes
}
