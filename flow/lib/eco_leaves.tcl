# =============================================================================
# eco_leaves.tcl : clock leaves of the port registers, timed on the extraction
# =============================================================================

# Sourced by eco_slew.tcl once the last repair round's extraction and the
# constraints are read. Sign-off holds each register on a port path within
# 5% of the period (44.45 ps) of the mean clock arrival at the registers.
# In R43 u_reset/u_sync/rst_n_sync stood 60.3 ps after the mean at SS: its
# leaf hangs below clkbuf_3_2_0_clk_regs, in front of which the clock tree
# stage's leaf balance had put three delay buffers when the global route's
# estimate read that branch early; extracted, the branch's 111 registers
# were 73 ps late on average. Leaves of the weight and input registers stood
# 44 ps before the mean (R44 probe on R43's final database).
#
# A leaf driver of ECO_LEAF_CLOCK with a register on a port path is taken
# up if that register stands more than ECO_LEAF_TARGET (ps) from the mean of
# all the clock's register clock pins at the slow or the fast corner:
#
# - Late: the driver's input moves up the chain of buffers above it, to the
#   first net on which each of its port registers comes within the target.
#   The new arrival at the driver's input is taken as that at the chain
#   buffer's input on the net, so a net whose nearest pin lies more than
#   ECO_LEAF_WIRE_UM from the driver is passed over.
# - Early: a delay buffer (ECO_LEAF_DELAY_BUFFER) goes in front of the
#   driver, counted at ECO_LEAF_STEP (ps at slow and at fast).
#
# A change is made only if, with the leaf's registers moved by that step
# and the other registers not, every path between the two keeps hold slack
# of ECO_LEAF_HOLD_GUARD and setup slack of ECO_LEAF_SETUP_GUARD (ps) at
# both corners, and every register of the leaf on a port path stays within
# the target. The procedure returns the new cells and the nets that need a
# new global route.

# Ports that no path starts from in sign-off's modes, since their case
# analysis holds them (scan_en), are left out of the port paths.
proc leaf_port_registers {skip_ports} {
  set registers [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $skip_ports} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -corner slow \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$inst ne ""} {
      dict set registers [get_full_name $inst] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$inst ne ""} {
      dict set registers [get_full_name $inst] 1
    }
  }
  return $registers
}

# leaf driver name -> register clock pins, for the clock's registers that are
# not blocks; also sets leaf_mean(corner) in ps
proc leaf_groups {clock} {
  global leaf_mean
  set groups [dict create]
  foreach corner {slow fast} {
    set total($corner) 0.0
  }
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    dict lappend groups [get_full_name [get_cells -of_objects $driver]] $pin
    foreach corner {slow fast} {
      set total($corner) [expr {$total($corner) + [clock_arrival $pin $corner] * 1e12}]
    }
    incr count
  }
  foreach corner {slow fast} {
    set leaf_mean($corner) [expr {$total($corner) / $count}]
  }
  return $groups
}

# the earliest and latest offset from the mean (ps) over some clock pins
proc leaf_offsets {pins corner} {
  global leaf_mean
  set offsets [lmap pin $pins {expr {[clock_arrival $pin $corner] * 1e12 - $leaf_mean($corner)}}]
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# The worst slack (ps) at one corner of the paths between a leaf's registers
# and the others: 'launch' for the paths the leaf starts, 'capture' for those
# it ends. Paths inside the leaf do not move and are left out.
proc leaf_worst_slack {instances kind corner side} {
  set pins {}
  foreach name $instances {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set direction [get_property $pin direction]
      if {$side eq "launch" && $direction eq "output"} {
        lappend pins $pin
      } elseif {$side eq "capture" && $direction eq "input" && ![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  if {$side eq "launch"} {
    set paths [find_timing_paths -through $pins -path_delay $kind -corner $corner \
                 -group_path_count 400 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $pins -path_delay $kind -corner $corner \
                 -group_path_count 400 -endpoint_path_count 4]
  }
  set worst 1e30
  foreach path $paths {
    set other [get_property $path [expr {$side eq "launch" ? "endpoint" : "startpoint"}]]
    set other_inst [get_cells -quiet -of_objects $other]
    if {$other_inst ne "" && [get_full_name $other_inst] in $instances} {
      continue
    }
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# whether moving a leaf's registers by 'shift' (ps at slow and fast, later
# positive) keeps the guards; prints the figures
proc leaf_guards_hold {instances shift hold_guard setup_guard} {
  set ok 1
  foreach corner {slow fast} step $shift {
    if {$step < 0} {
      set hold [expr {[leaf_worst_slack $instances min $corner launch] + $step}]
      set setup [expr {[leaf_worst_slack $instances max $corner capture] + $step}]
    } else {
      set hold [expr {[leaf_worst_slack $instances min $corner capture] - $step}]
      set setup [expr {[leaf_worst_slack $instances max $corner launch] - $step}]
    }
    puts [format "leaf:   at %s, step %+.1f ps: hold %.1f ps, setup %.1f ps after" $corner $step $hold $setup]
    if {$hold < $hold_guard || $setup < $setup_guard} {
      set ok 0
    }
  }
  return $ok
}

proc leaf_distance_um {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc leaf_single_input {inst} {
  set inputs [get_pins -of_objects $inst -filter "direction==input"]
  return [expr {[llength $inputs] == 1 ? $inputs : ""}]
}

proc leaf_changes {} {
  global leaf_mean
  set clock $::env(ECO_LEAF_CLOCK)
  set target $::env(ECO_LEAF_TARGET)
  set hold_guard $::env(ECO_LEAF_HOLD_GUARD)
  set setup_guard $::env(ECO_LEAF_SETUP_GUARD)
  set wire_um $::env(ECO_LEAF_WIRE_UM)
  set delay_step $::env(ECO_LEAF_STEP)
  set skip_ports [expr {[info exists ::env(ECO_LEAF_SKIP_PORTS)] ? $::env(ECO_LEAF_SKIP_PORTS) : ""}]
  set block [ord::get_db_block]

  set port [leaf_port_registers $skip_ports]
  set groups [leaf_groups $clock]
  puts [format "leaf: %d registers on port paths, mean of %s at slow %.1f ps, at fast %.1f ps" \
          [dict size $port] $clock $leaf_mean(slow) $leaf_mean(fast)]
  set new_cells {}
  set nets {}
  dict for {driver pins} $groups {
    set port_pins {}
    set instances {}
    foreach pin $pins {
      set inst [get_full_name [get_cells -of_objects $pin]]
      lappend instances $inst
      if {[dict exists $port $inst]} {
        lappend port_pins $pin
      }
    }
    if {![llength $port_pins]} {
      continue
    }
    lassign [leaf_offsets $port_pins slow] slow_min slow_max
    lassign [leaf_offsets $port_pins fast] fast_min fast_max
    if {$slow_max > $target || $fast_max > $target} {
      puts [format "leaf: %s late, port registers %.1f to %.1f ps at slow, %.1f to %.1f ps at fast" \
              $driver $slow_min $slow_max $fast_min $fast_max]
      set input [leaf_single_input [get_cells $driver]]
      if {$input eq ""} {
        puts "leaf:   the driver has more than one input and is left as it is"
        continue
      }
      set db_driver [[sta::sta_to_db_pin $input] getInst]
      set arrival_slow [expr {[clock_arrival $input slow] * 1e12}]
      set arrival_fast [expr {[clock_arrival $input fast] * 1e12}]
      # up the chain: the buffer on the current net, and the net at its input
      set buffer_pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
      set chosen ""
      for {set level 1} {$level <= 8 && [llength $buffer_pin] == 1} {incr level} {
        set buffer [get_cells -of_objects $buffer_pin]
        if {![string match BUF* [get_property $buffer ref_name]]} {
          break
        }
        set buffer_input [leaf_single_input $buffer]
        if {$buffer_input eq ""} {
          break
        }
        set shift_slow [expr {[clock_arrival $buffer_input slow] * 1e12 - $arrival_slow}]
        set shift_fast [expr {[clock_arrival $buffer_input fast] * 1e12 - $arrival_fast}]
        set distance [leaf_distance_um $db_driver [[sta::sta_to_db_pin $buffer_input] getInst]]
        puts [format "leaf:   level %d, input of %s: %+.1f ps at slow, %+.1f ps at fast, %.1f um away" \
                $level [get_full_name $buffer] $shift_slow $shift_fast $distance]
        if {$slow_max + $shift_slow <= $target && $fast_max + $shift_fast <= $target} {
          if {$slow_min + $shift_slow < -$target || $fast_min + $shift_fast < -$target} {
            puts "leaf:   a port register would come too early"
            break
          }
          if {$distance > $wire_um} {
            puts "leaf:   the net is too far"
            break
          }
          if {[leaf_guards_hold $instances [list $shift_slow $shift_fast] $hold_guard $setup_guard]} {
            set chosen $buffer_input
          } else {
            puts "leaf:   a guard would break"
          }
          break
        }
        set buffer_pin [get_pins -quiet -of_objects [get_nets -of_objects $buffer_input] -filter "direction==output"]
      }
      if {$chosen ne ""} {
        set db_input [sta::sta_to_db_pin $input]
        set old_net [$db_input getNet]
        set new_net [[sta::sta_to_db_pin $chosen] getNet]
        $db_input disconnect
        $db_input connect $new_net
        lappend nets [$old_net getName] [$new_net getName]
        puts "leaf:   $driver moves from [$old_net getName] to [$new_net getName]"
      }
    } elseif {$slow_min < -$target || $fast_min < -$target} {
      puts [format "leaf: %s early, port registers %.1f to %.1f ps at slow, %.1f to %.1f ps at fast" \
              $driver $slow_min $slow_max $fast_min $fast_max]
      lassign $delay_step step_slow step_fast
      if {$slow_max + $step_slow > $target || $fast_max + $step_fast > $target} {
        puts "leaf:   a port register would come too late"
        continue
      }
      set input [leaf_single_input [get_cells $driver]]
      if {$input eq "" || ![leaf_guards_hold $instances $delay_step $hold_guard $setup_guard]} {
        puts "leaf:   left as it is"
        continue
      }
      set db_driver [[sta::sta_to_db_pin $input] getInst]
      set old_net [[sta::sta_to_db_pin $input] getNet]
      lassign [$db_driver getLocation] x y
      set before [llength [$block getInsts]]
      insert_buffer -net [get_nets -of_objects $input] -load_pins [list $input] \
                    -buffer_cell $::env(ECO_LEAF_DELAY_BUFFER) \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name leaf_delay -net_name leaf_delay_net
      set new_net [[sta::sta_to_db_pin $input] getNet]
      set buffer [[$new_net getFirstOutput] getInst]
      lappend new_cells [$buffer getName]
      lappend nets [$old_net getName] [$new_net getName]
      puts "leaf:   [$buffer getName] in front of $driver"
    }
  }
  puts "leaf: [expr {[llength $nets] / 2}] leaves changed"
  return [list $new_cells [lsort -unique $nets]]
}
