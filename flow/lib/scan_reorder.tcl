# =============================================================================
# scan_reorder.tcl : scan chains reordered by clock tree branch
# =============================================================================

# Chains are stitched at placement by location alone (scan_stitch.tcl),
# before the tree exists. On R37's tree 3,344 of 5,651 flop-to-flop links
# joined flops under different leaf buffers, and the tree stage's repair put
# 2,449 hold buffers on scan inputs, 2,213 of them on links whose clocks
# split above a clock gate or at the root: the clock paths that the two
# flops do not share carry the full derate. Each chain keeps its flops and
# its last flop, and the rest are put in the order of a walk of the clock
# tree, so that neighbours share as much of their clock path as possible.
# Within a leaf, and among the branches of one driver, the walk goes to the
# nearest next group.
set block [ord::get_db_block]

proc reorder_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock drivers from the root down to the flop's leaf
proc reorder_clock_path {flop} {
  set path {}
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# The flop SI or block scan input that a chain net reaches, through buffers
# (hold buffers among them), searched level by level.
proc reorder_follow {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
          return [list flop $inst]
        }
        if {[string match scan_in* $pin] && [$master getType] eq "BLOCK"} {
          return [list block $inst $pin]
        }
        if {$pin eq "A" && [regexp {^(BUF|HB)} [$master getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return {}
}

# Walk of a group of flops: the flops are split by the next driver on their
# clock paths, and the branches are taken nearest first.
proc reorder_walk {flops level position} {
  set branches [dict create]
  set here {}
  foreach flop $flops {
    set path [dict get $::reorder_paths $flop]
    if {$level < [llength $path]} {
      dict lappend branches [lindex $path $level] $flop
    } else {
      lappend here $flop
    }
  }
  set groups [lmap flop $here {list $flop}]
  dict for {driver members} $branches {
    lappend groups $members
  }
  set order {}
  while {[llength $groups]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      foreach flop [lindex $groups $i] {
        set distance [reorder_distance $position [dict get $::reorder_places $flop]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
    }
    set group [lindex $groups $best]
    set groups [lreplace $groups $best $best]
    if {[llength $group] == 1} {
      lappend order [lindex $group 0]
    } else {
      set order [concat $order [reorder_walk $group [expr {$level + 1}] $position]]
    }
    set position [dict get $::reorder_places [lindex $order end]]
  }
  return $order
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

set reorder_chains [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  # through the blocks the chain crosses, to the level's flops
  set net [$bterm getNet]
  set tail $net
  set flops {}
  while {$net ne "NULL"} {
    set next [reorder_follow $net]
    if {[lindex $next 0] eq "flop"} {
      set flop [lindex $next 1]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    } elseif {[lindex $next 0] eq "block"} {
      if {[llength $flops]} {
        utl::error FLW 911 "Scan chain $chain enters a block after the level's flops."
      }
      lassign $next kind macro pin
      set net [[$macro findITerm [string map {scan_in scan_out} $pin]] getNet]
      set tail $net
    } else {
      set net "NULL"
    }
  }
  if {[llength $flops] < 3} {
    continue
  }
  dict set reorder_chains $chain [list $tail $flops]
}

# -----------------------------------------------------------------------------
# Order and stitching
# -----------------------------------------------------------------------------

set reorder_links_before 0
set reorder_links_after 0
set reorder_buffers 0
dict for {chain entry} $reorder_chains {
  lassign $entry tail flops
  set ::reorder_paths [dict create]
  set ::reorder_places [dict create]
  foreach flop $flops {
    dict set ::reorder_paths $flop [reorder_clock_path $flop]
    dict set ::reorder_places $flop [reorder_centre $flop]
  }
  set last [lindex $flops end]
  set start [lindex $flops 0]
  set order [reorder_walk [lrange $flops 0 end-1] 0 [dict get $::reorder_places $start]]
  lappend order $last

  foreach pair [list $flops $order] counter {reorder_links_before reorder_links_after} {
    for {set i 1} {$i < [llength $pair]} {incr i} {
      if {[lindex [dict get $::reorder_paths [lindex $pair $i]] end] ne \
          [lindex [dict get $::reorder_paths [lindex $pair $i-1]] end]} {
        incr $counter
      }
    }
  }

  # Buffers that the chain held between two flops go with their link.
  foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]]} {
        break
      }
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      [$flop findITerm SI] connect $input
      odb::dbNet_destroy $net
      odb::dbInst_destroy $buffer
      incr reorder_buffers
      set net $input
    }
  }

  set previous $tail
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
}
utl::info FLW 912 [format "Scan chains reordered by clock branch: %d chains, links between leaves %d before and %d after, %d chain buffers removed." \
  [dict size $reorder_chains] $reorder_links_before $reorder_links_after $reorder_buffers]
