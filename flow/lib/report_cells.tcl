# =============================================================================
# report_cells.tcl : synthesized cells counted by module
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/synth_cells.rpt w]

# Each cell counts under its instance path cut to the given depth, so that a
# lane holds its multipliers and trees at depth 1 and shows them at depth 2.
foreach depth {1 2} {
  set cells [dict create]
  set flops [dict create]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set path [lrange [split [$inst getName] /] 0 end-1]
    set owner [join [lrange $path 0 [expr {$depth - 1}]] /]
    if {$owner eq ""} {
      set owner "(own logic)"
    }
    set master [$inst getMaster]
    dict incr cells $owner
    dict incr flops $owner [regexp {^(DFF|SDF|ASYNC)} [$master getName]]
    dict set areas $owner [expr {([dict exists $areas $owner] ? [dict get $areas $owner] : 0.0) + [$master getArea] / 1e6}]
  }

  puts $report [format "%-60s %8s %8s %10s" "Instance path, depth $depth" cells flops "area um2"]
  foreach owner [lsort [dict keys $cells]] {
    puts $report [format "%-60s %8d %8d %10.1f" $owner [dict get $cells $owner] \
      [dict get $flops $owner] [dict get $areas $owner]]
  }
  puts $report ""
}

# totals, with buffers and ties apart as sign-off counts logic cells
set total 0
set support 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  incr total
  incr support [regexp {^(BUF|TIE)} $name]
  incr slvt [string match *_SL $name]
  set area [expr {$area + [[$inst getMaster] getArea] / 1e6}]
}
puts $report [format "%-28s %10d" "cells" $total]
puts $report [format "%-28s %10d" "buffers and ties" $support]
puts $report [format "%-28s %10d" "logic cells" [expr {$total - $support}]]
puts $report [format "%-28s %10d" "SLVT cells" $slvt]
puts $report [format "%-28s %10.1f" "cell area um2" $area]
close $report

puts [exec cat $::env(REPORTS_DIR)/synth_cells.rpt]
