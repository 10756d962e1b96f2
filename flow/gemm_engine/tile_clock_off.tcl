# =============================================================================
# tile_clock_off.tcl : tile clock pins taken off the clock net before the tree
# =============================================================================

# The tree builder puts the tiles on its macro tree with the clock gates and
# SRAMs, and in R13 their clock pins arrived over a spread of 163 ps, with
# sign-off's extraction 39 ps earlier to 64 ps later than the flow's
# estimate on the long unbuffered wires to them. The tiles are taken off
# here and get a trunk of their own after the tree (tile_clock_tree.tcl).
set ::tile_clock_pins {}
set ::tile_clock_net ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "gemm_tile"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  if {$::tile_clock_net eq ""} {
    set ::tile_clock_net [$net getName]
  } elseif {$::tile_clock_net ne [$net getName]} {
    error "tile clock pins on two nets, $::tile_clock_net and [$net getName]"
  }
  $iterm disconnect
  lappend ::tile_clock_pins [$inst getName]
}
if {[llength $::tile_clock_pins] != 8} {
  error "expected 8 tile clock pins, found [llength $::tile_clock_pins]"
}
puts "tile clock pins taken off $::tile_clock_net: [llength $::tile_clock_pins]"
