# =============================================================================
# eco_swap.tcl : threshold swaps on the repaired and routed database
# =============================================================================

# Run after the last repair round on 5_route.odb, with that round's
# extraction (ECO_SWAP_SPEF). Cells on the paths that miss a target change
# to a twin of another threshold voltage with the same footprint and pins,
# so that no cell moves and no wire changes, and the database needs no
# route. Setup first: LVT cells on a path under ECO_SWAP_SETUP_TARGET (ps)
# become SLVT, and RVT cells (the repair's hold buffers among them) LVT. Then hold: on a path under ECO_SWAP_HOLD_TARGET (ps), SLVT
# cells become LVT and LVT cells RVT, nearest the endpoint first. A swap
# that leaves less hold slack than ECO_SWAP_HOLD_GUARD, or less setup slack
# than ECO_SWAP_SETUP_GUARD, on any of the cell's pins goes back.
#
# In R27 a second repair round on the routed database stopped in detailed
# routing (DRT-1231), and repair_timing limited to threshold swaps crashed
# OpenROAD (signal 11 in grt::GlobalRouter::addDirtyNet); replace_cell did
# not crash, and in a probe on R28's database 89 such swaps made every clk
# path meet setup in report_checks.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_timing.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)

# The SPEF is read for each corner by name: read once for all of them, the
# fast corner's hold read some 6 ps off sign-off's on another design, as
# the sign-off command's notes on closing say.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SWAP_SPEF)
}

# The constraints from the clock tree on (FLOW_SDC) are read here, on the
# routed clock and its extraction, as sign-off reads them, and not from the
# routing stage's written SDC: its port delays count from the register that
# stood nearest the mean clock arrival after the tree
# (u_input/captured_data[420], some 50 ps before the routed mean at SS), so
# that R30's flow saw the input paths 50 ps better than sign-off did and
# missed res_ready to u_output_queue/u_output_gate/u_icg/ENA (-7.4 ps at
# sign-off). Read afresh, that path read -8.6 ps (R31 probe).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

foreach name {SETUP_TARGET HOLD_TARGET SETUP_GUARD HOLD_GUARD} {
  set swap_[string tolower $name] $::env(ECO_SWAP_$name)
}
# The twins of every threshold are free here; which ones a swap may take is
# decided below.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells *_ASAP7_75t_R]

proc swap_report {when} {
  puts "== threshold swaps, $when"
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  foreach corner {slow fast} {
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -corner $corner -slack_max 0 \
                   -group_path_count 100000 -endpoint_path_count 1]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      puts "swap: $corner $kind, [llength $paths] endpoints under 0 (worst $worst)"
    }
  }
}

# A master's size, pin names and pin shapes.
proc swap_outline {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# The twin of a master at another threshold ('L', 'SL' or 'R'), or nothing
# if there is none of the same outline or the twin matches a pattern of
# ECO_SWAP_BARRED.
proc swap_twin {ref vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $ref -> stem]} {
    return ""
  }
  set twin $stem$vt
  foreach pattern [expr {[info exists ::env(ECO_SWAP_BARRED)] ? $::env(ECO_SWAP_BARRED) : ""}] {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  set db [ord::get_db]
  set master [$db findMaster $ref]
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL" || [swap_outline $master] ne [swap_outline $twin_master]} {
    return ""
  }
  return $twin
}

# One kind of swap in rounds. kind is max (setup) or min (hold); a path
# under target takes its cells whose threshold is in the map (from to ...),
# all of them for setup, and for hold as many as its miss needs at 'gain'
# ps a cell, nearest the endpoint first.
proc swap_rounds {kind corner target map gain guard_kind guard} {
  global swap_count
  set kept 0
  set back_total 0
  set barred [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    # A path object does not survive a change to the netlist, so the paths
    # are read out in full first.
    set work {}
    foreach path [find_timing_paths -path_delay $kind -corner $corner -slack_max $target \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend work [get_property $path slack] [path_cells $path]
    }
    set changed {}
    foreach {slack cells} $work {
      set candidates {}
      foreach {name pin} $cells {
        if {[dict exists $barred $name]} {
          continue
        }
        set ref [get_property [get_cells $name] ref_name]
        if {![regexp {_(L|SL|R)$} $ref -> vt] || ![dict exists $map $vt]} {
          continue
        }
        set twin [swap_twin $ref [dict get $map $vt]]
        if {$twin ne ""} {
          lappend candidates [list $name $pin $ref $twin]
        }
      }
      if {$kind eq "min"} {
        set need [expr {int(ceil(($target - $slack) / $gain))}]
        set candidates [lrange [lreverse $candidates] 0 [expr {$need - 1}]]
      }
      foreach candidate $candidates {
        lassign $candidate name pin ref twin
        set inst [get_cells $name]
        if {[get_property $inst ref_name] eq $ref} {
          replace_cell $inst $twin
          lappend changed $name $pin $ref
        }
      }
    }
    set back 0
    foreach {name pin ref} $changed {
      set inst [get_cells $name]
      if {[cell_slack $name $guard_kind] < $guard} {
        replace_cell $inst $ref
        dict set barred $name 1
        incr back
      } else {
        dict incr swap_count "$ref [get_property $inst ref_name]"
      }
    }
    set n [expr {[llength $changed] / 3 - $back}]
    incr kept $n
    incr back_total $back
    puts "swap: $kind round $round, [expr {[llength $work] / 2}] endpoints under $target ps, $n cells swapped, $back back"
    if {$n == 0} {
      break
    }
  }
  puts "swap: $kind, $kept cells kept, $back_total back"
  return $kept
}

# -----------------------------------------------------------------------------
# Clock leaf swaps
# -----------------------------------------------------------------------------

# With ECO_SWAP_CLOCK_TARGET (ps), a leaf of clock ECO_SWAP_CLOCK whose
# registers arrive at the slow corner earlier than the mean of all its
# registers by more than the target takes the slower twin, on its driver or
# on a buffer that feeds that driver alone, one cell a round, and after
# those on a buffer above that it shares with leaves that are early too or
# stand ECO_SWAP_CLOCK_ROOM (ps) inside the target on the late side. In R31 the
# leaves of the gated input and weight trees sat 45 to 55 ps before the mean
# at SS and only 12 to 33 ps before it at FF, since the tree stage balances
# on the mean of both corners. A slower twin adds more delay at SS than at
# FF (BUFx12 from LVT to RVT: 6.3 ps at SS, 2 ps at FF, R32 probe on R31's
# database). Blocks keep their clock pins' arrivals.
proc clock_leaves {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      continue
    }
    set driver [[$db_pin getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend leaves [[$driver getInst] getName] $pin
    }
  }
  return $leaves
}

# leaf driver -> earliest and latest register at each corner, in ps from
# that corner's mean
proc clock_spread {leaves} {
  sta::delays_invalid
  report_worst_slack -max
  set arrivals [dict create]
  foreach corner {slow fast} {
    set total 0.0
    set count 0
    dict for {driver pins} $leaves {
      foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        dict lappend arrivals $driver,$corner $arrival
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    set mean($corner) [expr {$total / $count}]
  }
  set spread [dict create]
  dict for {driver pins} $leaves {
    set entry {}
    foreach corner {slow fast} {
      set list [dict get $arrivals $driver,$corner]
      lappend entry [expr {([tcl::mathfunc::min {*}$list] - $mean($corner)) * 1e12}] \
        [expr {([tcl::mathfunc::max {*}$list] - $mean($corner)) * 1e12}]
    }
    dict set spread $driver $entry
  }
  puts [format "clock: mean at slow %.1f ps, at fast %.1f ps" [expr {$mean(slow) * 1e12}] [expr {$mean(fast) * 1e12}]]
  return $spread
}

# The leaf driver and the buffers that feed it alone, nearest the leaf first.
proc clock_leaf_chain {driver_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $driver_name]
  set chain [list $inst]
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "" || [llength [[$input getNet] getITerms]] != 2} {
      break
    }
    set feed [[$input getNet] getFirstOutput]
    if {$feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} {
      break
    }
    set inst [$feed getInst]
    lappend chain $inst
  }
  return $chain
}

# the slower twin of a clock cell, or nothing
proc clock_slower_twin {inst} {
  set ref [[$inst getMaster] getName]
  if {[regexp {_(L|SL)$} $ref -> vt]} {
    return [swap_twin $ref [dict get {SL L L R} $vt]]
  }
  return ""
}

# Whether a buffer may take a slower twin for the early leaves below it:
# every clock sink below it is a leaf driver whose earliest register stands
# more than the target before the mean at slow, or whose latest stands at
# least 'room' ps inside the target after the mean. Buffers are followed
# down; any other sink (a clock gate, a block) answers no.
proc clock_may_delay {inst spread target room} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      set name [$load getName]
      if {[dict exists $spread $name]} {
        lassign [dict get $spread $name] slow_min slow_max
        if {$slow_min >= -$target && $slow_max > $target - $room} {
          return 0
        }
      } elseif {![string match BUF* [[$load getMaster] getName]] || ![clock_may_delay $load $spread $target $room]} {
        return 0
      }
    }
  }
  return 1
}

# Once a leaf's own chain has no slower twin left, the nearest buffer above
# it that other leaves share takes one, if clock_may_delay allows it. In
# R44 the weight register's leaves below max_length38182 stood 41.4 to
# 45.6 ps before the mean at SS with their own drivers at RVT, where
# sign-off allows 44.45 ps; the same buffer feeds delay chains to leaves
# 20 to 33 ps before the mean (R44 probe).
proc clock_shared_buffer {driver spread target room} {
  set inst [lindex [clock_leaf_chain $driver] end]
  for {set level 0} {$level < 4} {incr level} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return ""
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![clock_may_delay $inst $spread $target $room]} {
      return ""
    }
    if {[clock_slower_twin $inst] ne ""} {
      return $inst
    }
  }
  return ""
}

proc clock_leaf_swaps {clock target room} {
  global swap_count
  set leaves [clock_leaves $clock]
  set kept 0
  for {set round 1} {$round <= 6} {incr round} {
    set spread [clock_spread $leaves]
    set changed 0
    set shared_done [dict create]
    dict for {driver entry} $spread {
      lassign $entry slow_min slow_max fast_min fast_max
      if {$slow_min >= -$target} {
        continue
      }
      set chosen ""
      foreach inst [clock_leaf_chain $driver] {
        if {[clock_slower_twin $inst] ne ""} {
          set chosen $inst
          break
        }
      }
      if {$chosen eq ""} {
        set chosen [clock_shared_buffer $driver $spread $target $room]
        if {$chosen eq "" || [dict exists $shared_done [$chosen getName]]} {
          continue
        }
        dict set shared_done [$chosen getName] 1
        puts "clock: $driver has no slower twin left, shared buffer [$chosen getName] takes one"
      }
      set ref [[$chosen getMaster] getName]
      set twin [clock_slower_twin $chosen]
      replace_cell [get_cells [$chosen getName]] $twin
      dict incr swap_count "$ref $twin"
      incr changed
    }
    incr kept $changed
    puts "clock: round $round, $changed leaves given a slower cell"
    if {$changed == 0} {
      break
    }
  }
  set worst [lindex [lsort -real -index 1 [lmap {driver entry} [clock_spread $leaves] {list $driver {*}$entry}]] 0]
  puts [format "clock: %d cells swapped, earliest leaf %s at %.1f ps from the mean at slow" $kept [lindex $worst 0] [lindex $worst 1]]
}

set swap_count [dict create]
if {[env_var_exists_and_non_empty ECO_SWAP_CLOCK_TARGET]} {
  clock_leaf_swaps $::env(ECO_SWAP_CLOCK) $::env(ECO_SWAP_CLOCK_TARGET) $::env(ECO_SWAP_CLOCK_ROOM)
  sta::delays_invalid
}
swap_report "before"
swap_rounds max slow $swap_setup_target {L SL R L} 0 min $swap_hold_guard

# An endpoint still under the setup target with every data cell at SLVT
# takes the slower twin on the buffer that drives its capture clock pin. The
# swap stays only if fewer endpoints are then under the setup target at the
# slow corner and no more are under the hold guard at the fast corner. In
# R31 scan_in[10] to u_tile_5/scan_in[4] read -1.7 ps here through three
# SLVT buffers; tile_clock_column_1 (tiles 1 and 5) at RVT left no endpoint
# under 5 ps at either corner (R32 probe).
proc swap_count_under {kind corner limit} {
  return [llength [find_timing_paths -path_delay $kind -corner $corner -slack_max $limit \
                     -group_path_count 100000 -endpoint_path_count 1]]
}

proc capture_swaps {target hold_guard} {
  global swap_count
  set tried [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $target \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    set ref [get_property $inst ref_name]
    if {[dict exists $tried $name] || ![regexp {_(L|SL)$} $ref -> vt]} {
      continue
    }
    dict set tried $name 1
    set twin [swap_twin $ref [dict get {SL L L R} $vt]]
    if {$twin eq ""} {
      continue
    }
    lappend candidates [list $name $ref $twin [get_full_name [get_property $path endpoint]]]
  }
  if {![info exists candidates]} {
    puts "capture: no clock buffer to swap"
    return
  }
  set setup_before [swap_count_under max slow $target]
  set hold_before [swap_count_under min fast $hold_guard]
  foreach candidate $candidates {
    lassign $candidate name ref twin endpoint
    replace_cell [get_cells $name] $twin
    set setup_after [swap_count_under max slow $target]
    set hold_after [swap_count_under min fast $hold_guard]
    if {$setup_after < $setup_before && $hold_after <= $hold_before} {
      dict incr swap_count "$ref $twin"
      set verdict kept
    } else {
      replace_cell [get_cells $name] $ref
      set verdict back
    }
    puts "capture: $name to $twin for $endpoint, setup endpoints under $target ps $setup_before to $setup_after, hold under $hold_guard ps $hold_before to $hold_after, $verdict"
    if {$verdict eq "kept"} {
      set setup_before $setup_after
      set hold_before $hold_after
    }
  }
}

capture_swaps $swap_setup_target $swap_hold_guard
swap_rounds min fast $swap_hold_target {SL L L R} 3 max $swap_setup_guard

# A trial swap of inst from ref to twin is counted if 'keep' is true, or
# goes back; the verdict is 'kept' or 'back'.
proc swap_verdict {inst ref twin keep} {
  global swap_count
  if {$keep} {
    dict incr swap_count "$ref $twin"
    return kept
  }
  replace_cell $inst $ref
  return back
}

# An endpoint still under the hold target at the fast corner takes the
# slower twin on its capture register, whose hold time is the shorter: at
# FF, SDFHx1's hold time at D is -5.1 ps at LVT and -9.2 ps at RVT with the
# fastest edges (the kit's Liberty). The swap stays only if its hold slack
# rises and the register's pins keep positive setup slack; the paths that
# then fall under the setup target take faster cells in one more round of
# setup swaps, whose hold guard keeps the register's twin. In R44
# wgt_data[48] reached u_weight_register/dist_wgt_data[48] with 0.00 ps of
# hold slack at FF through three RVT buffers, once the weight register's
# leaves had taken slower clock buffers; the register at RVT read 2.8 ps,
# and the swap went back under a setup guard of 5 ps (R44 build).
proc register_hold_swaps {target} {
  global swap_count
  set kept 0
  set back 0
  # A path object does not survive a change to the netlist: the endpoints
  # are read out first.
  set endpoints [lmap path [find_timing_paths -path_delay min -corner fast -slack_max $target \
                              -group_path_count 100000 -endpoint_path_count 1] {get_property $path endpoint}]
  foreach endpoint $endpoints {
    if {[catch {get_cells -quiet -of_objects $endpoint} inst] || $inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    set ref [get_property $inst ref_name]
    if {![regexp {^SDFH.*_(L|SL)$} $ref -> vt]} {
      continue
    }
    set twin [swap_twin $ref [dict get {SL L L R} $vt]]
    if {$twin eq ""} {
      continue
    }
    set before [get_property $endpoint slack_min]
    replace_cell $inst $twin
    set after [get_property $endpoint slack_min]
    set setup [cell_slack $name max]
    set verdict [swap_verdict $inst $ref $twin [expr {$after > $before && $setup > 0}]]
    incr $verdict
    puts [format "hold: %s %s to %s, hold %.2f to %.2f ps, setup %.2f ps, %s" $name $ref $twin $before $after $setup $verdict]
  }
  puts "hold: $kept capture registers swapped, $back back"
  return $kept
}

if {[register_hold_swaps $swap_hold_target]} {
  swap_rounds max slow $swap_setup_target {L SL R L} 0 min $swap_hold_guard
}
# -----------------------------------------------------------------------------
# Slew swaps
# -----------------------------------------------------------------------------

# The pins over their slew limit at the slow corner, as pin names.
proc slew_violators {} {
  sta::with_output_to_variable report { report_check_types -max_slew -violators -corner slow }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# A load pin over its limit takes the faster twin on its net's driver (RVT
# to LVT, LVT to SLVT); the swap goes back if the driver's hold slack falls
# under ECO_SWAP_HOLD_GUARD on any pin, or the load's slew does not fall.
# The tiles' data inputs carry a limit of 100 ps from the tile's Liberty
# view. In R36 the slew stage's full route left seven of them over it at
# SS (u_tile_4/act_data[5] 111.7 ps, each driven by a BUFx2 LVT with 2 to
# 5 loads), and sign-off failed on them; the slew stage's own limit
# (ECO_SLEW_LIMIT) is the cells' limit and the route after its buffers
# made these wires anew.
proc slew_swaps {hold_guard} {
  global swap_count
  set kept 0
  set back 0
  foreach name [slew_violators] {
    # The pin is found by its exact name: a pattern with escaped brackets
    # found no pin of a tile's bus (u_tile_4/act_data[5], R36 probe).
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
      puts "slew: $name is not a data load pin and is left as it is"
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "slew: $name has no cell driver and is left as it is"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_full_name $inst]
    set ref [get_property $inst ref_name]
    set twin ""
    if {[regexp {_(L|R)$} $ref -> vt]} {
      set twin [swap_twin $ref [dict get {R L L SL} $vt]]
    }
    if {$twin eq ""} {
      puts "slew: $name, driver $cell ($ref) has no faster twin"
      continue
    }
    set slew_before [get_property $pin slew_max]
    replace_cell $inst $twin
    set slew_after [get_property $pin slew_max]
    set hold [cell_slack $cell min]
    set verdict [swap_verdict $inst $ref $twin [expr {$slew_after < $slew_before && $hold >= $hold_guard}]]
    incr $verdict
    puts [format "slew: %s %.1f to %.1f ps, driver %s to %s, hold %.1f ps, %s" \
            $name $slew_before $slew_after $cell $twin $hold $verdict]
  }
  puts "slew: $kept drivers swapped, $back back, [llength [slew_violators]] pins over the limit after"
}

slew_swaps $swap_hold_guard

# After replace_cell, report_worst_slack and report_tns in the same session
# have read a stale worst slack (-1,332.7 ps on R28's database in a probe,
# -877.5 ps in R29's build) while find_timing_paths found no endpoint under
# zero, and a new session on the written database read +3.1 ps; the delays
# are therefore computed again first.
sta::delays_invalid
swap_report "after"
dict for {pair count} $swap_count {
  puts "swap: [lindex $pair 0] to [lindex $pair 1], $count"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
