# =============================================================================
# sram_clock_detach.tcl : SRAM clock pins off the net before the tree
# =============================================================================

# The tree builder would put the SRAMs on the macro tree with the tiles and
# clock them far from the input register. Their clock pins are taken off the
# net here and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}
puts "[llength $sram_clock_pins] SRAM clock pins taken off the clock net"
