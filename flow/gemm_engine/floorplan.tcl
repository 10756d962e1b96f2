# =============================================================================
# floorplan.tcl : engine outline from the tile size
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# The stock floorplan step reads its outline from DIE_AREA and CORE_AREA
# after this hook, so they are set here from the geometry.
set ::env(DIE_AREA) [list 0 0 $::die_width $::die_height]
set ::env(CORE_AREA) [list $::core_margin $::core_margin \
  [expr {$::die_width - $::core_margin}] [expr {$::die_height - $::core_margin}]]

utl::info FLW 904 [format "Engine die %.3f x %.3f um, spine %.3f um between the tile rows." \
  $::die_width $::die_height [expr {$::spine_top - $::spine_bottom}]]
