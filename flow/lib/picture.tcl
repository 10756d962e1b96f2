# =============================================================================
# picture.tcl : layout picture of a placed level
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PICTURE_ODB) 3_place.sdc

set block [ord::get_db_block]

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# units by top instance
set counts [dict create]
foreach inst [$block getInsts] {
  set path [split [$inst getName] /]
  if {[llength $path] > 1} {
    dict incr counts [lindex $path 0]
  }
}
set units [lsort -integer -decreasing -stride 2 -index 1 $counts]

# The eight largest units get a highlight colour each. Brackets in instance
# names are matched by a wildcard character, since select takes glob patterns.
set colour 0
foreach {unit cells} $units {
  if {$colour == 8} {
    break
  }
  select -type Inst -name "[regsub -all {[][\\]} $unit ?]/*" -highlight $colour
  puts [format "highlight %d: %-40s %6d cells" $colour $unit $cells]
  incr colour
}

# The offscreen window has no size of its own, so the die is named as the area.
set die [$block getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
save_image -area $area -width 1600 $::env(REPORTS_DIR)/placed.png
