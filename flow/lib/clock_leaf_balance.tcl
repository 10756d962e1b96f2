# =============================================================================
# clock_leaf_balance.tcl : delay buffers in front of early leaf drivers
# =============================================================================

# The tree builder balances each gated branch and the free registers as a
# whole, and balances the branches against each other coarsely: after the
# R14 tree, the leaves under the input register's clock gate spread over
# 91 ps and the gate groups over 81 ps at SS, while sign-off holds every
# port register within 44.5 ps of the mean. Each leaf driver (a buffer or
# clock gate that drives register clock pins) whose registers arrive early
# against the 90th percentile of their clock's leaves gets a chain of delay
# buffers in front of it, counted from both corners on average. Leaves later
# than the percentile are left as they are.
set block [ord::get_db_block]
set leaf_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_percentile 0.9
set leaf_max_buffers 8
# A delay buffer's step at each corner, as the tree builder's chains give it
# on this kit (R13's sign-off: 24 ps at SS, 14 ps at FF).
set leaf_step [dict create slow 24e-12 fast 14e-12]

set_propagated_clock [all_clocks]

# the latest rising arrival at a pin, at one corner
proc leaf_arrival {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* $corner *" " [$path tag] "] && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  return $latest
}

# leaf drivers of a clock: driver instance name -> register clock pins
proc leaf_groups {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] $pin
  }
  return $groups
}

# leaf driver -> {slow mean, fast mean, register count}
proc leaf_means {groups} {
  if {[info exists ::clock_balance_parasitics]} {
    estimate_parasitics -$::clock_balance_parasitics
  } else {
    estimate_parasitics -placement
  }
  # arrivals are read from the timing graph, which this brings up to date
  report_worst_slack -max
  set means [dict create]
  dict for {driver pins} $groups {
    set entry {}
    foreach corner {slow fast} {
      set total 0.0
      set count 0
      foreach pin $pins {
        set arrival [leaf_arrival $pin $corner]
        if {$arrival ne ""} {
          set total [expr {$total + $arrival}]
          incr count
        }
      }
      lappend entry [expr {$count ? $total / $count : ""}]
    }
    lappend entry [llength $pins]
    dict set means $driver $entry
  }
  return $means
}

# the register-weighted percentile of the leaf means at one corner
proc leaf_target {means index fraction} {
  set weighted {}
  set total 0
  dict for {driver entry} $means {
    if {[lindex $entry $index] ne ""} {
      lappend weighted [list [lindex $entry $index] [lindex $entry 2]]
      incr total [lindex $entry 2]
    }
  }
  set seen 0
  foreach item [lsort -real -index 0 $weighted] {
    incr seen [lindex $item 1]
    if {$seen >= $fraction * $total} {
      return [lindex $item 0]
    }
  }
  return [lindex [lindex [lsort -real -index 0 $weighted] end] 0]
}

proc leaf_report {clock means} {
  foreach index {0 1} corner {slow fast} {
    set values {}
    dict for {driver entry} $means {
      if {[lindex $entry $index] ne ""} {
        lappend values [lindex $entry $index]
      }
    }
    set values [lsort -real $values]
    puts [format "%s leaves at %s: %d, means from %.1f to %.1f ps, 90th percentile %.1f ps" $clock $corner \
      [llength $values] [expr {[lindex $values 0] * 1e12}] [expr {[lindex $values end] * 1e12}] \
      [expr {[leaf_target $means $index $::leaf_percentile] * 1e12}]]
  }
}

set leaf_index 0
foreach clock {clk ring_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    continue
  }
  set groups [leaf_groups $clock]
  set means [leaf_means $groups]
  leaf_report $clock $means
  set target_slow [leaf_target $means 0 $leaf_percentile]
  set target_fast [leaf_target $means 1 $leaf_percentile]

  set inserted 0
  set delayed 0
  dict for {driver entry} $means {
    lassign $entry slow fast
    if {$slow eq "" || $fast eq ""} {
      continue
    }
    set count [expr {int(round((($target_slow - $slow) / [dict get $leaf_step slow] \
                                + ($target_fast - $fast) / [dict get $leaf_step fast]) / 2.0))}]
    set count [expr {min($count, $leaf_max_buffers)}]
    if {$count <= 0} {
      continue
    }
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      puts "leaf driver $driver ($master) has no clock input to delay"
      continue
    }
    lassign [$inst getLocation] x y
    set net [$input getNet]
    $input disconnect
    for {set step 0} {$step < $count} {incr step} {
      set buffer [odb::dbInst_create $block $leaf_buffer_master "clock_leaf_delay_$leaf_index"]
      set output [odb::dbNet_create $block "clock_leaf_delay_net_$leaf_index"]
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set net $output
      incr leaf_index
    }
    $input connect $net
    incr inserted $count
    incr delayed
  }
  puts "$clock: $inserted delay buffers in front of $delayed of [dict size $means] leaf drivers"
  leaf_report $clock [leaf_means $groups]
}
global_connect

# A global route made for the balance (clock_far_retap.tcl) leaves guides
# that no longer fit the cells moved since; the routing stage makes its
# own, and detailed routing stopped on the old ones (DRT-0222, R23).
if {[info exists ::clock_balance_parasitics] && $::clock_balance_parasitics eq "global_routing"} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      $net clearGuides
      incr cleared
    }
  }
  puts "guides of $cleared nets cleared"
  unset ::clock_balance_parasitics
}
