# SRAM clock pins leave the net while the tree is built, so the builder balances the register
# tree alone instead of a separate macro tree; cts_post.tcl hangs them back on its leaves
global sram_clock
set sram_clock [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set pin [$inst findITerm clk]
    dict set sram_clock $inst [$pin getNet]
    $pin disconnect
  }
}
puts "clock tree: [dict size $sram_clock] SRAM clock pins taken off their net"

# clock gates beside their registers
# placement leaves a gate next to the logic of its enable, up to 150 um from the registers that
# it clocks, and its branch then begins with a long slow wire that no buffer of the tree can
# mend; each gate moves to the middle of its registers, and the enable takes the long wire
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
  }
}
detailed_placement
puts "clock tree: $moved clock gates moved to their registers"

# clock wires are estimated on M5, where the tree runs, not at the platform's average
set_wire_rc -clock -layer M5
