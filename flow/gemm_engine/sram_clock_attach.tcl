# =============================================================================
# sram_clock_attach.tcl : SRAM clock pins on the register tree
# =============================================================================

# Each SRAM is clocked from the nearest ungated clk net whose driver lies
# 60 to 350 ps ahead of the input register's mean, so that its 50 ps input
# hold is met without buffer chains and its read path gains the same time.
# The write path from the input register has most of a period to spare.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# the latest arrival of the rising clock at a pin, at SS
proc late_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* slow *" " [$path tag] "] && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $latest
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

# the clock port above a net through buffers alone, or nothing if a clock
# gate or other cell stands between
proc ungated_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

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
  if {![string match BUF* [[$inst getMaster] getName]] || [ungated_port $net] ne "clk"} {
    continue
  }
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  set ahead [expr {($register_mean - [late_arrival $pin]) * 1e12}]
  if {$ahead >= 60 && $ahead <= 350} {
    lappend candidates [list $net $inst $ahead]
  }
}
if {![llength $candidates]} {
  error "no clock net arrives 60 to 350 ps ahead of the input register"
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
