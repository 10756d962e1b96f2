# =============================================================================
# macros.tcl : tiles in two rows, SRAMs in the west band
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# The last number in a name is the block (K block) the instance serves.
proc block_index {inst} {
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
  return $index
}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

# Tiles 0 to 3 form the north row from west to east and face the spine
# unrotated; tiles 4 to 7 form the south row, mirrored so that their pins
# face it too.
foreach tile [instances_of $block gemm_tile] {
  set index [block_index $tile]
  set column [expr {$index % 4}]
  set x [expr {$::tile_x0 + $column * $::tile_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$tile getName] -location [list $x $::north_row_y] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list $x $::south_row_y] -orientation MX
  }
}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# Element SRAM t sits beside the row of tile t, in the order of the tiles.
foreach sram [instances_of $block fakeram_256x128] {
  set index [block_index $sram]
  set slot [expr {$index % 4}]
  set y [expr {$index < 4 ? $::north_sram_y : $::south_sram_y}]
  place_macro -macro_name [$sram getName] -location [list [lindex $::sram_x $slot] $y] \
    -orientation [lindex $::sram_orient $slot]
}

# The scale SRAM sits at the spine with its pins west, toward the input pins.
foreach sram [instances_of $block fakeram7_128x64] {
  place_macro -macro_name [$sram getName] -location [list [lindex $::sram_x 0] $::scale_y] -orientation R0
}

foreach macro [concat [instances_of $block gemm_tile] [instances_of $block fakeram_256x128] \
                 [instances_of $block fakeram7_128x64]] {
  $macro setPlacementStatus LOCKED
}
