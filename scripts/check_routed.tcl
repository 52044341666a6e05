# the floorplan check on a routed database
# The check reads routed wires through odb::getShapes, which the layout tool's odb lacks; the
# same list is built here from the wire's shape iterator
if {[info commands odb::getShapes] eq ""} {
  proc odb::getShapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {1} {
      set shape [odb::dbShape]
      if {![$iterator next $shape]} {
        break
      }
      lappend shapes $shape
    }
    return $shapes
  }
}
source [file join [file dirname [info script]] .. flow check_floorplan.tcl]
