# =============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# =============================================================================

# SCAN_CHAINS names the chains of each clock (clk:0-7). A chain that already
# runs through hardened blocks, wired in the RTL from scan_in to scan_out, is
# extended by the level's own flops after its last block; SCAN_BLOCK_CHAINS
# gives the length of a block's chains. The flops of a clock are shared out
# so that its chains come out equally long. SDFH has only QN, so every stage
# inverts.

set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a flop, through clock gates and buffers.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Chains and their block segments
# -----------------------------------------------------------------------------

set segment_length [expr {[info exists ::env(SCAN_BLOCK_CHAINS)] ? $::env(SCAN_BLOCK_CHAINS) : 0}]
set chain_clock [dict create]
foreach entry $::env(SCAN_CHAINS) {
  regexp {^(\S+):([0-9]+)-?([0-9]*)$} $entry -> clock first last
  if {$last eq ""} {
    set last $first
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    dict set chain_clock $chain $clock
  }
}

# Each chain is followed from scan_in through the blocks it crosses. If it
# crosses none, the level's flops follow scan_in itself; otherwise they follow
# the net that reaches scan_out.
set tail [dict create]
set segments [dict create]
set tail_place [dict create]
dict for {chain clock} $chain_clock {
  set net [port_net $block "scan_in\[$chain\]"]
  dict set tail $chain $net
  dict set tail_place $chain [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
  set crossed 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match scan_in* $pin] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set macro [$iterm getInst]
        set next [[$macro findITerm [string map {scan_in scan_out} $pin]] getNet]
        dict set tail_place $chain [centre [$macro getBBox]]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
    incr crossed
  }
  if {$crossed} {
    dict set tail $chain [[$block findBTerm "scan_out\[$chain\]"] getNet]
  }
  dict set segments $chain [expr {$crossed * $segment_length}]
}

# -----------------------------------------------------------------------------
# Flops shared out by clock
# -----------------------------------------------------------------------------

set flops_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_of [clock_root $inst] [list $inst {*}[centre [$inst getBBox]]]
  }
}

set unchained [dict keys [dict remove $flops_of {*}[dict values $chain_clock]]]
if {[llength $unchained]} {
  utl::error FLW 905 "Scan flops clocked by '$unchained' belong to no chain of SCAN_CHAINS."
}

set order [dict create]
foreach clock [lsort -unique [dict values $chain_clock]] {
  set chains [dict keys [dict filter $chain_clock value $clock]]
  set flops [expr {[dict exists $flops_of $clock] ? [dict get $flops_of $clock] : {}}]

  # The common length leaves out chains whose blocks alone already reach it.
  set pool [llength $flops]
  foreach chain $chains {
    incr pool [dict get $segments $chain]
  }
  set open $chains
  while 1 {
    set length [expr {double($pool) / max(1, [llength $open])}]
    set full {}
    foreach chain $open {
      if {[dict get $segments $chain] >= $length} {
        lappend full $chain
      }
    }
    if {![llength $full]} {
      break
    }
    foreach chain $full {
      incr pool -[dict get $segments $chain]
      set open [lsearch -all -inline -not -exact $open $chain]
    }
  }

  # Chains take strips of flops in the order of their last block from west
  # to east, each topped up to the common length.
  set places [lmap chain $chains {list $chain [lindex [dict get $tail_place $chain] 0]}]
  set chains [lmap entry [lsort -integer -index 1 $places] {lindex $entry 0}]
  set flops [lsort -integer -index 1 $flops]
  set start 0
  set left [llength $flops]
  set remaining [llength $open]
  foreach chain $chains {
    set share 0
    if {$chain in $open} {
      set share [expr {$remaining == 1 ? $left : max(0, min($left, round($length) - [dict get $segments $chain]))}]
      incr remaining -1
    }
    set strip [lrange $flops $start [expr {$start + $share - 1}]]
    incr start $share
    incr left -$share

    # up the west half of the strip and down the east half
    set middle [expr {[llength $strip] / 2}]
    set path [concat \
      [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]]

    # A chain must not end on a synchronizer's first stage.
    if {[llength $path] > 1 && [string match *stage1* [[lindex $path end 0] getName]]} {
      set path [concat [lrange $path 0 end-2] [list [lindex $path end] [lindex $path end-1]]]
    }
    dict set order $chain $path
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

dict for {chain path} $order {
  set previous [dict get $tail $chain]
  foreach entry $path {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # scan_out leaves its tie cell, or the last block, for the last QN
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous

  # A net that goes on serving the level keeps another name, or the written
  # netlist drives the port from both nets.
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] > 1} {
    $old_net rename "[$old_net getName]_chain"
  }

  # The tie cell that stood in for the chain, and any buffer after it, go.
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbNet_destroy $old_net
      odb::dbInst_destroy $driver
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbNet_destroy $old_net
    odb::dbInst_destroy $driver
    set old_net $input_net
  }
  if {[$previous getName] ne "scan_out\[$chain\]" && [$block findNet "scan_out\[$chain\]"] eq "NULL"} {
    $previous rename "scan_out\[$chain\]"
  }
  utl::info FLW 902 [format "Scan chain %d: %d flops of %s after %d in blocks." \
    $chain [llength $path] [dict get $chain_clock $chain] [dict get $segments $chain]]
}
