# ==============================================================================
# clock_tree_report.tcl : insertion delay and skew by register group
# ==============================================================================

# Sourced by flat_timing.tcl once the flat design is linked, annotated and
# constrained. It uses that script's top, copies, out, mode and corner.

# A pin's arrival is taken midway between its early and late arrival, which
# with the symmetric 5% derates is the underated insertion delay.
proc pin_arrival {pin edge offset} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    return ""
  }
  return [expr {($early + $late) / 2.0 - $offset}]
}

proc pin_group {pin} {
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner in $::copies} {
    return $owner
  }
  if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return macros
  }
  return $::top
}

set tree_table [open $out/clock_tree.tsv w]
set tree_report [open $out/clock_tree.rpt w]
puts $tree_report "Clock arrival at register clock pins, $mode at $corner, ps"

# A register that no clock reaches shows under the clock "none".
set clocked [dict create]
foreach clock [concat [get_clocks *] none] {
  set name [expr {$clock eq "none" ? "none" : [get_name $clock]}]
  set arrivals [dict create]
  set unclocked [dict create]

  if {$name eq "none"} {
    foreach pin [all_registers -clock_pins -edge_triggered] {
      if {![dict exists $clocked [get_full_name $pin]]} {
        dict lappend unclocked [pin_group $pin] [get_full_name $pin]
      }
    }
    set rising {}
    set falling {}
  } else {
    set period [get_property $clock period]

    # Registers by active edge. The SRAM clock pins carry setup and hold
    # checks but are no registers to all_registers, so they are added here.
    set rising [all_registers -rise_clock $name -clock_pins -edge_triggered]
    set falling [all_registers -fall_clock $name -clock_pins -edge_triggered]
    foreach pin [concat $rising $falling] {
      dict set clocked [get_full_name $pin] 1
    }
    foreach cell [get_cells -quiet -filter "is_hierarchical == 0 && ref_name !~ *_ASAP7_75t_*" *] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {![dict exists $clocked [get_full_name $pin]] && [get_property $pin is_clock]
            && $name in [lmap found [get_property $pin clocks] {get_name $found}]} {
          lappend rising $pin
        }
      }
    }
  }

  foreach {pins edge offset} [list $rising rise 0.0 $falling fall [expr {$name eq "none" ? 0.0 : $period / 2.0}]] {
    foreach pin $pins {
      set group [pin_group $pin]
      set arrival [pin_arrival $pin $edge $offset]
      if {$arrival eq ""} {
        dict lappend unclocked $group [get_full_name $pin]
      } else {
        dict lappend arrivals $group [list $arrival [get_full_name $pin]]
      }
    }
  }

  # groups: the level's own registers, its macros, then each copy
  foreach group [concat $top macros $copies] {
    set found [expr {[dict exists $arrivals $group] ? [lsort -real -index 0 [dict get $arrivals $group]] : {}}]
    set missing [expr {[dict exists $unclocked $group] ? [dict get $unclocked $group] : {}}]
    if {![llength $found] && ![llength $missing]} {
      continue
    }
    set values [lmap item $found {lindex $item 0}]
    if {[llength $values]} {
      set least [lindex $values 0]
      set most [lindex $values end]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    } else {
      lassign {0 0 0} least most mean
    }
    puts $tree_table [join [list $name $group [llength $values] [llength $missing] \
      [format %.1f $least] [format %.1f $most] [format %.1f $mean]] \t]

    puts $tree_report [format "\n%-10s %-14s %7d pins  min %7.1f  max %7.1f  mean %7.1f  skew %6.1f  unclocked %d" \
      $name $group [llength $values] $least $most $mean [expr {$most - $least}] [llength $missing]]
    foreach item [lrange $found 0 2] {
      puts $tree_report [format "  earliest %7.1f  %s" {*}$item]
    }
    foreach item [lrange $found end-2 end] {
      puts $tree_report [format "  latest   %7.1f  %s" {*}$item]
    }
    foreach pin [lrange $missing 0 9] {
      puts $tree_report "  unclocked         $pin"
    }
  }
}

close $tree_table
close $tree_report
