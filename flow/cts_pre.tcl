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

# clock wires are estimated on M5, where the tree runs, not at the platform's average
set_wire_rc -clock -layer M5
