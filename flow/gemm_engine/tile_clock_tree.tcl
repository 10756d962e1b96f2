# =============================================================================
# tile_clock_tree.tcl : the tiles' clock trunk, balanced against the registers
# =============================================================================

# The tiles' clock pins (taken off by tile_clock_off.tcl) get an H-tree of
# their own from the clock root: a buffer at the middle of the spine, one
# between each pair of tile columns and one at each column, which drives the
# north and the south tile's pin across the spine. Every wire is then short,
# buffered and alike for the eight pins. Delay buffers go in front of the
# trunk, or in front of the register trees, until the tiles' registers (the
# pin arrival plus the insertion that the tile's timing views give) meet the
# mean arrival of the engine's clk registers, at both corners on average.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# the mean of the latest rising arrivals at pins, at one corner
proc tile_tree_mean {pins corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* $corner *" " [$path tag] "] && ($latest eq "" || [$path arrival] > $latest)} {
        set latest [$path arrival]
      }
    }
    $paths finish
    if {$latest eq ""} {
      error "no $corner clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $latest}]
    incr count
  }
  return [expr {$total / $count}]
}

# The tile's insertion at a corner: the middle of its view's shortest and
# longest rising clock tree paths.
proc tile_insertion {corner} {
  set variable [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
  set view ""
  foreach file $::env($variable) {
    if {[string match *gemm_tile_*.lib $file]} {
      set view $file
    }
  }
  if {$view eq ""} {
    error "no tile view among $variable"
  }
  set handle [open $view]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;"
    append pattern {\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path rise value in $view"
    }
    lappend values $value
  }
  # the views are in ps
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-12}]
}

proc tile_tree_registers {} {
  return [all_registers -clock clk -clock_pins -edge_triggered]
}

proc tile_tree_pins {} {
  set pins {}
  foreach name $::tile_clock_pins {
    lappend pins [get_pins "$name/clk"]
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Root
# -----------------------------------------------------------------------------

# The clock root is the first net below the clk port that branches: the
# port's own repair buffers lead to it, and the tree builder's trees start
# there.
set root_net [[$block findBTerm clk] getNet]
while 1 {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set output [[lindex $loads 0] getInst]
  set output_net ""
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {![string match BUF* [[$output getMaster] getName]] || $output_net eq ""} {
    break
  }
  set root_net $output_net
}
puts "clock root net [$root_net getName]"

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

proc tile_tree_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# tile clock pins by column, each column's pins north and south of the spine
set columns [dict create]
foreach name $::tile_clock_pins {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set y [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  dict lappend columns [format %.1f $x] [list $name $y]
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "tile clock pins stand in [llength $column_xs] columns, expected 4"
}

set spine_y 0.0
foreach x $column_xs {
  if {[llength [dict get $columns $x]] != 2} {
    error "tile column at x $x holds [llength [dict get $columns $x]] clock pins, expected 2"
  }
  foreach pin [dict get $columns $x] {
    set spine_y [expr {$spine_y + [lindex $pin 1] / 8.0}]
  }
}

set root_x [expr {([lindex $column_xs 0] + [lindex $column_xs 3]) / 2.0}]
set trunk_net [tile_tree_buffer tile_clock_root $root_x $spine_y $root_net]
foreach pair {0 1} {
  set left [lindex $column_xs [expr {2 * $pair}]]
  set right [lindex $column_xs [expr {2 * $pair + 1}]]
  set pair_net [tile_tree_buffer tile_clock_pair_$pair [expr {($left + $right) / 2.0}] $spine_y $trunk_net]
  foreach x [list $left $right] {
    set column_net [tile_tree_buffer tile_clock_column_[lsearch $column_xs $x] $x $spine_y $pair_net]
    foreach pin [dict get $columns $x] {
      [[$block findInst [lindex $pin 0]] findITerm clk] connect $column_net
    }
  }
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# A chain of delay buffers at the root, in front of either the trunk or
# every other load of the root net, whichever is early.
proc tile_tree_delay {root_net loads count prefix} {
  set block [ord::get_db_block]
  set driver [$root_net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [$root_net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set net $root_net
  for {set index 0} {$index < $count} {incr index} {
    set net [tile_tree_buffer ${prefix}_$index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc tile_tree_measure {} {
  estimate_parasitics -placement
  # arrivals are read from the timing graph, which this brings up to date
  report_worst_slack -max
  set result {}
  foreach corner {slow fast} {
    set registers [tile_tree_mean [tile_tree_registers] $corner]
    set tiles [expr {[tile_tree_mean [tile_tree_pins] $corner] + [tile_insertion $corner]}]
    dict set result $corner [expr {$registers - $tiles}]
    puts [format "%s: engine clk registers %.1f ps, tile registers %.1f ps (insertion %.1f ps), tiles early by %.1f ps" \
      $corner [expr {$registers * 1e12}] [expr {$tiles * 1e12}] [expr {[tile_insertion $corner] * 1e12}] \
      [expr {($registers - $tiles) * 1e12}]]
  }
  return $result
}

# A delay buffer's step at each corner, as the tree builder's chains give it
# on this kit (R13's sign-off: 24 ps at SS, 14 ps at FF).
set step [dict create slow 24e-12 fast 14e-12]
for {set round 0} {$round < 2} {incr round} {
  set early [tile_tree_measure]
  set counts {}
  foreach corner {slow fast} {
    lappend counts [expr {[dict get $early $corner] / [dict get $step $corner]}]
  }
  set count [expr {int(round(([lindex $counts 0] + [lindex $counts 1]) / 2.0))}]
  puts "round $round: [expr {abs($count)}] delay buffers in front of the [expr {$count >= 0 ? {tile trunk} : {register trees}}]"
  if {$count == 0} {
    break
  }
  set trunk_input [[$block findInst tile_clock_root] findITerm A]
  set source [$trunk_input getNet]
  if {$count > 0} {
    tile_tree_delay $source [list $trunk_input] $count tile_clock_delay_${round}
  } else {
    # every load of the clock root but the trunk's chain
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && ![string match tile_clock_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    tile_tree_delay $root_net $loads [expr {-$count}] register_clock_delay_${round}
  }
}
tile_tree_measure
global_connect
