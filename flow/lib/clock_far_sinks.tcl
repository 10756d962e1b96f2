# =============================================================================
# clock_far_sinks.tcl : a local buffer for register clock pins far from their driver
# =============================================================================

# The tree builder cannot place buffers over a macro, so a leaf can reach
# registers on the far side of one through a long bare wire: in R13 the
# ring's port registers on the north edge hung on a leaf buffer 120 um
# away across a tile, at 212 ps of clock slew against sign-off's 60 ps.
# Register and clock gate clock pins more than far_sink_um from their net's driver are
# moved to a buffer of their own at their centre, fed from the same net.
set far_sink_um 60.0
set block [ord::get_db_block]
set far_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc far_sinks_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set far_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [far_sinks_centre $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    # register and clock gate clock pins only; buffers, dummy loads and
    # macros keep their place in the tree
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF|ICG)} $master]} {
      continue
    }
    lassign [far_sinks_centre $iterm] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$distance > $far_sink_um} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }

  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [far_sinks_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $far_buffer_master "clock_far_buffer_$far_index"]
  set local_net [odb::dbNet_create $block "clock_far_net_$far_index"]
  $local_net setSigType CLOCK
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $local_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $local_net
  }
  puts "[llength $far] register clock pins of [$net getName] more than $far_sink_um um from [[$driver getInst] getName] moved to [$buffer getName]"
  incr far_index
}
puts "clock nets with far register pins: $far_index"
global_connect
