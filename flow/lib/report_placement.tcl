# =============================================================================
# report_placement.tcl : timing, size and Vt mix of a placed level
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/placement_timing.rpt
set out [open $report w]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  incr slvt [string match *_SL [$master getName]]
  set area [expr {$area + [$master getArea] / 1e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set die [$block getDieArea]

puts $out [format "%-34s %12s" "die um" "[ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]]"]
puts $out [format "%-34s %12d" "standard cells" $cells]
puts $out [format "%-34s %12.1f" "standard cell area um2" $area]
puts $out [format "%-34s %12.1f" "utilization %" [expr {100.0 * $area / $core_area}]]
puts $out [format "%-34s %12.1f" "SLVT share of cells %" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $out [format "%-34s %12.1f" "setup WNS at SS ps" [sta::format_time [sta::worst_slack_scene slow max] 1]]
puts $out [format "%-34s %12.1f" "setup TNS at SS ps" [sta::format_time [sta::total_negative_slack_scene_cmd slow max] 1]]
puts $out [format "%-34s %12.1f" "hold WNS at SS ps, ideal clock" [sta::format_time [sta::worst_slack_scene slow min] 1]]
puts $out [format "%-34s %12.1f" "hold WNS at FF ps, ideal clock" [sta::format_time [sta::worst_slack_scene fast min] 1]]
puts $out ""

# -----------------------------------------------------------------------------
# Failing endpoints by register group
# -----------------------------------------------------------------------------

# A group is the register's data pin with bit indices and generate indices
# removed, which is one pipeline stage of one unit (SE pins apart, so that
# the scan enable tree shows on its own).
set groups [dict create]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= 0} {
    continue
  }
  set group [regsub -all {\[[0-9]+\]|\.[0-9]+} [get_full_name $pin] {[*]}]
  dict lappend groups $group $slack
}
foreach pin [get_ports *] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < 0} {
    dict lappend groups [regsub {\[[0-9]+\]} [get_full_name $pin] {[*]}] $slack
  }
}

# worst slack of every unit, failing or not, on functional data pins
set units [dict create]
foreach pin [all_registers -data_pins] {
  if {[lindex [split [get_full_name $pin] /] end] ne "D"} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF"} {
    continue
  }
  set path [split [file dirname [get_full_name $pin]] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(own registers)"}]
  if {![dict exists $units $unit] || $slack < [dict get $units $unit]} {
    dict set units $unit $slack
  }
}
puts $out [format "%-60s %10s" "Unit, SS" "worst ps"]
foreach unit [lsort [dict keys $units]] {
  puts $out [format "%-60s %10.1f" $unit [dict get $units $unit]]
}
puts $out ""

set rows {}
dict for {group slacks} $groups {
  lappend rows [list $group [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts $out [format "%-80s %8s %10s" "Failing register group, SS" endpoints "worst ps"]
foreach row [lsort -real -index 2 $rows] {
  puts $out [format "%-80s %8d %10.1f" {*}$row]
}
puts $out ""
close $out

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

sta::redirect_file_append_begin $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1

# paths into and out of each kind of macro (the spine paths of the tiles)
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend masters [[$inst getMaster] getName]
  }
}
set masters [lsort -unique $masters]
foreach master $masters {
  set cells [get_cells -filter "ref_name == $master" -hierarchical *]
  puts "\n==== worst path into $master ===="
  report_checks -path_delay max -corner slow -to [get_pins -of_objects $cells -filter "direction == input"] \
    -fields {fanout capacitance slew} -digits 1
  puts "\n==== worst path out of $master ===="
  report_checks -path_delay max -corner slow -through [get_pins -of_objects $cells -filter "direction == output"] \
    -fields {fanout capacitance slew} -digits 1
}
sta::redirect_file_end

puts [exec head -60 $report]
