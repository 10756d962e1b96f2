# =============================================================================
# clock_far_sinks.tcl : a local buffer for register clock pins far from their driver
# =============================================================================

# The tree builder cannot place buffers over a macro, so a leaf can reach
# registers on the far side of one through a long bare wire: in R13 the
# ring's port registers on the north edge hung on a leaf buffer 120 um
# away across a tile, at 212 ps of clock slew against sign-off's 60 ps.
# Register and clock gate clock pins more than far_sink_um from their net's
# driver are grouped by distance (far_sink_group_um), and each group is
# moved to a buffer of its own at its centre, fed from the same net. One
# buffer for all of a net's far pins stood among eight ring registers on
# the north edge in R36 and reached the ninth, u_ring/u_status/held_word[1],
# 120 um to the south, at 257 ps of clock slew at TT (sign-off, 60 ps).
set far_sink_um 60.0
set far_sink_group_um 50.0
set block [ord::get_db_block]
set far_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc far_sinks_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc far_leaf_distance {a b} {
  return [ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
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
  # groups: the pin farthest from the driver and every other far pin
  # within far_sink_group_um of it, until none is left
  set driver_centre [list $driver_x $driver_y]
  while {[llength $far]} {
    set seed [lindex $far 0]
    foreach iterm $far {
      if {[far_leaf_distance [far_sinks_centre $iterm] $driver_centre] >
          [far_leaf_distance [far_sinks_centre $seed] $driver_centre]} {
        set seed $iterm
      }
    }
    set group {}
    set rest {}
    foreach iterm $far {
      if {[far_leaf_distance [far_sinks_centre $iterm] [far_sinks_centre $seed]] <= $far_sink_group_um} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest

    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [far_sinks_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $far_buffer_master "clock_far_buffer_$far_index"]
    set local_net [odb::dbNet_create $block "clock_far_net_$far_index"]
    $local_net setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $local_net
    }
    puts "[llength $group] register clock pins of [$net getName] more than $far_sink_um um from [[$driver getInst] getName] moved to [$buffer getName]"
    incr far_index
  }
}
puts "far register pin groups: $far_index"
global_connect

# A clock buffer can also reach other clock buffers over a long wire. In R20
# the register tree's clkbuf_3_6_1_clk_regs, south of tile 1, fed four leaf
# buffers on the north edge, 115 to 145 um away across the tile, and twelve
# near ones on the same net. At sign-off's extraction the far leaves sat
# behind 5.4 to 6.2 kohm of wire and took 0.40 ns edges; their registers
# arrived up to 214 ps after the mean at SS, and the long wire's load slowed
# the near leaves too (103 ps of wire at FF to clkbuf_leaf_23_clk_regs).
# Clock buffer loads more than far_leaf_um from their driver are grouped by
# distance (far_leaf_group_um) and each group gets two buffers: one at the
# driver, which takes the long wire off the driver's net, and one at the
# group's centre, which drives the group over short wires.
set far_leaf_um 100.0
set far_leaf_group_um 50.0

set far_leaf_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set driver_centre [far_sinks_centre $driver]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {[far_leaf_distance [far_sinks_centre $iterm] $driver_centre] > $far_leaf_um} {
      lappend far $iterm
    }
  }

  # groups: the load farthest from the driver and every other far load
  # within far_leaf_group_um of it, until none is left
  while {[llength $far]} {
    set seed [lindex $far 0]
    foreach iterm $far {
      if {[far_leaf_distance [far_sinks_centre $iterm] $driver_centre] >
          [far_leaf_distance [far_sinks_centre $seed] $driver_centre]} {
        set seed $iterm
      }
    }
    set group {}
    set rest {}
    foreach iterm $far {
      if {[far_leaf_distance [far_sinks_centre $iterm] [far_sinks_centre $seed]] <= $far_leaf_group_um} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest

    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [far_sinks_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set group_x [expr {$sum_x / [llength $group]}]
    set group_y [expr {$sum_y / [llength $group]}]

    set near_buffer [odb::dbInst_create $block $far_buffer_master "clock_far_leaf_near_$far_leaf_index"]
    set far_buffer [odb::dbInst_create $block $far_buffer_master "clock_far_leaf_$far_leaf_index"]
    set trunk_net [odb::dbNet_create $block "clock_far_leaf_trunk_$far_leaf_index"]
    set group_net [odb::dbNet_create $block "clock_far_leaf_net_$far_leaf_index"]
    $trunk_net setSigType CLOCK
    $group_net setSigType CLOCK
    $near_buffer setLocation {*}$driver_centre
    $near_buffer setPlacementStatus PLACED
    $far_buffer setLocation $group_x $group_y
    $far_buffer setPlacementStatus PLACED
    [$near_buffer findITerm A] connect $net
    [$near_buffer findITerm Y] connect $trunk_net
    [$far_buffer findITerm A] connect $trunk_net
    [$far_buffer findITerm Y] connect $group_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    puts [format "%d clock buffers of %s more than %.0f um from %s moved to %s at (%.1f, %.1f) behind %s" \
      [llength $group] [$net getName] $far_leaf_um [[$driver getInst] getName] [$far_buffer getName] \
      [ord::dbu_to_microns $group_x] [ord::dbu_to_microns $group_y] [$near_buffer getName]]
    incr far_leaf_index
  }
}
puts "clock buffer groups far from their driver: $far_leaf_index"
global_connect
