# Clock tree preparation

# Take the SRAM clock pins off their nets, so that the tree builder makes no separate macro tree; cts_post.tcl hangs
# them on the register tree
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off for the tree"
