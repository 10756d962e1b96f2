# =============================================================================
# sram_clock_attach.tcl : SRAM clock pins on the register tree
# =============================================================================

# Each SRAM is clocked from the nearest clock net whose arrival lies 60 to
# 140 ps ahead of the input register's mean, so that its 50 ps input hold is
# met without buffer chains and its read path gains the same time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [$path arrival]
}

set register_arrivals {}
foreach pin [get_pins -hierarchical u_input/*/CLK] {
  lappend register_arrivals [late_arrival $pin]
}
if {![llength $register_arrivals]} {
  error "no input register clock pins found"
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "input register mean clock arrival %.1f ps" [expr {$register_mean * 1e12}]]

set block [ord::get_db_block]
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  set ahead [expr {($register_mean - [late_arrival $pin]) * 1e12}]
  if {$ahead >= 60 && $ahead <= 140} {
    lappend candidates [list $net $inst $ahead]
  }
}
if {![llength $candidates]} {
  error "no clock net arrives 60 to 140 ps ahead of the input register"
}

foreach iterm $sram_clock_pins {
  set sram [$iterm getInst]
  set box [$iterm getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net inst ahead
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $ahead]
    }
  }
  lassign $best distance net ahead
  $iterm connect $net
  puts [format "%s clocked from %s, %.1f ps ahead, %.1f um away" [$sram getName] [$net getName] $ahead \
    [ord::dbu_to_microns $distance]]
}
