# =============================================================================
# geometry.tcl : engine outline and macro sites from the tile size
# =============================================================================

# All sizes in microns. x is kept on 0.432 um, where the cell sites and the
# M3 and M5 tracks meet, and y on 2.16 um, where the rows and the M4 tracks
# meet, so that every macro pin is on a track.

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc grid_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

lassign [master_size gemm_tile] ::tile_width ::tile_height
lassign [master_size fakeram_256x128] ::sram_width ::sram_height
lassign [master_size fakeram7_128x64] ::scale_width ::scale_height

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

set ::tile_channel [grid_up 10.0 0.432]
set ::pin_channel  [grid_up 11.0 0.432]
set ::edge_band    [grid_up 10.0 2.16]
set ::east_band    [grid_up 20.0 0.432]
set ::core_margin  1.08

# -----------------------------------------------------------------------------
# West band
# -----------------------------------------------------------------------------

# SRAMs stand in pairs back to back, so that both pin edges of a pair face
# channels: the first of a pair is R0 (pins west), the second MY (pins east).
set ::sram_x [list \
  $::pin_channel \
  [expr {$::pin_channel + $::sram_width}] \
  [expr {2 * $::pin_channel + 2 * $::sram_width}] \
  [expr {2 * $::pin_channel + 3 * $::sram_width}]]
set ::sram_orient {R0 MY R0 MY}
set ::tile_x0 [grid_up [expr {3 * $::pin_channel + 4 * $::sram_width}] 0.432]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set ::tile_pitch [grid_up [expr {$::tile_width + $::tile_channel}] 0.432]
set ::die_width [grid_up [expr {$::tile_x0 + 3 * $::tile_pitch + $::tile_width + $::east_band}] 0.432]
set ::die_height [grid_up [expr {$::die_width / 1.6}] 2.16]

set ::south_row_y $::edge_band
set ::north_row_y [expr {floor(($::die_height - $::edge_band - $::tile_height) / 2.16) * 2.16}]
set ::spine_bottom [expr {$::south_row_y + $::tile_height}]
set ::spine_top $::north_row_y

# element SRAMs beside the tile rows, next to the spine
set ::north_sram_y $::north_row_y
set ::south_sram_y [expr {floor(($::spine_bottom - $::sram_height) / 2.16) * 2.16}]
set ::scale_y [expr {floor((($::spine_bottom + $::spine_top - $::scale_height) / 2) / 2.16) * 2.16}]
