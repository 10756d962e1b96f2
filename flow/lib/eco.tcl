# =============================================================================
# eco.tcl : slew, setup and hold repair on the routed database
# =============================================================================

# The routed database is extracted with the kit's rules, repaired on those
# parasitics (slew and load first, then setup, then hold), and routed again.
# New and resized cells are placed around the locked rest. In R11 an
# incremental detailed route of a routed tile crashed in its first
# iteration on nets that the repair had not touched, so by default every
# signal wire is taken up here and the whole design is routed again from
# fresh guides, as the stock routing step does; the placement outside the
# repaired cells stays as it was. With ECO_KEEP_WIRES, only the nets whose
# pins the repair changed or moved are routed again (see Routing below).
source $::env(SCRIPTS_DIR)/load.tcl

# With FLOW_SDC (the constraints from the clock tree on), the constraints
# are read after the extraction below, as sign-off reads them, and not from
# the routing stage's written SDC, whose port delays count from the
# register nearest the mean clock arrival after the tree, some 50 ps before
# the routed mean at SS in R30 (see the threshold swaps).
set fresh_constraints [env_var_exists_and_non_empty FLOW_SDC]
if {$fresh_constraints} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
  source $::env(LAYER_PARASITICS_FILE)
} else {
  load_design $::env(ECO_ODB) 5_route.sdc
  set_propagated_clock [all_clocks]
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# A level may repair in more than one round, each from the last round's
# database (ECO_ROUNDS in the Makefile); each round names its files by
# ECO_NAME.
set eco_name 5_4_eco
if {[env_var_exists_and_non_empty ECO_NAME]} {
  set eco_name $::env(ECO_NAME)
}
set eco_dir [file dirname [file normalize [info script]]]

# This script leaves its fillers joined to the supplies. In R27's second
# round, on the first round's database, removing them after the placement
# estimate and the SPEF stopped repair_design with EST-0104 (inconsistent
# parasitics state); removed first, it ran. With ECO_KEEP_WIRES they go
# before anything is estimated.
set keep_wires [env_var_equals ECO_KEEP_WIRES 1]
if {$keep_wires} {
  remove_fillers
}
source [file join $eco_dir eco_extract.tcl]
eco_cut_resistance

# A net's pins as instance and pin names, in order.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A master's outline and pin shapes. A cell whose new master has the same
# footprint (a threshold-voltage twin) keeps the wires on its pins.
proc eco_footprint {master} {
  global eco_footprints
  set name [$master getName]
  if {![info exists eco_footprints($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      lappend shapes [$mterm getName]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set eco_footprints($name) $shapes
  }
  return $eco_footprints($name)
}

proc eco_report {when} {
  puts "== ECO, $when"
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  # the fanout count crashed this build of OpenROAD (signal 11)
  foreach kind {slew capacitance} {
    puts "max $kind violations: [sta::max_${kind}_violation_count]"
  }
}

# Nets that the repair builds have no extraction. In R20 the engine's repair
# priced them at zero (EST-0027): the wire repair put BUFx2 cells on long
# wires, and the route afterwards read setup -154.3 ps where the extraction
# before the repair had read -83.2 ps. With ECO_PRICE_NEW_NETS, every net is
# first given its placement estimate and the extraction then replaces it
# for the nets that exist; the nets that the repair builds or changes take
# the estimate again. On R19's routed database the wire repair then chose
# BUFx6f cells for 1,820 of 2,405 buffers.
if {[env_var_equals ECO_PRICE_NEW_NETS 1]} {
  estimate_parasitics -placement
}
if {$keep_wires} {
  # Extraction rewrites the routed wires that it reads. On R25's routed
  # database, a detailed route of ten nets after extraction in the same
  # session saw 431,846 violations at a tenth of its first iteration, and
  # none without it (R27). Wires that are kept are therefore extracted in
  # a session of its own.
  exec env ECO_EXTRACT_NAME=${eco_name}_before {*}$::env(OPENROAD_CMD) -no_splash \
    [file join $eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${eco_name}_before.spef
  }
} else {
  eco_extract ${eco_name}_before
}
if {$fresh_constraints} {
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
eco_report "before repair, extracted"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# With ECO_KEEP_WIRES, each routed signal net's pins are noted before the
# repair.
if {$keep_wires} {
  set net_pins [dict create]
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    dict set net_pins [$net getName] [eco_net_pins $net]
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  puts "ECO: [dict size $net_pins] routed nets noted, $guided of them with guides"
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
if {!$keep_wires} {
  remove_fillers
}

# Without ECO_PRICE_NEW_NETS, repair here runs without estimated parasitics
# (EST-0027), so the wires of the nets it builds are not priced, and in R14
# the full route afterwards left 25 signal nets of 130 to 240 um over the
# slew limit. Long wires are therefore also broken by length.
#
# A level may set its own length (ECO_MAX_WIRE_LENGTH, in um, 0 for none).
# In R25 the length rule of 100 um put 2,384 buffers on the engine's routed
# long wires, two of them on the worst path (u_weight_register to
# u_tile_7/wgt_data[30]), which took 83 ps more after the route than before
# the repair.
set eco_max_wire_um 100
if {[env_var_exists_and_non_empty ECO_MAX_WIRE_LENGTH]} {
  set eco_max_wire_um $::env(ECO_MAX_WIRE_LENGTH)
}
set wire_args {}
if {$eco_max_wire_um > 0} {
  set wire_args [list -max_wire_length $eco_max_wire_um]
}
repair_design -verbose {*}$wire_args \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# repair_design judges a net by its own wire estimate and leaves the far
# loads of wide nets over the slew limit (the tile's scan enable, R11).
# Each net with a load over the limit is split by position into groups of
# 16 loads, each behind a buffer at its centre. Clock nets are left to the
# clock tree: in R35 a split of clock_far_net_1 put a BUFx4f and 317 ps of
# slew on the clock pin of u_ring/u_status/held_word[1].
sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
set slow_nets {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} {
      set net_name [get_full_name [get_nets -of_objects $pin]]
      if {[get_property $pin is_clock]} {
        puts "ECO: clock net $net_name over the slew limit at $pin_name, left to the clock tree"
      } elseif {$net_name ni $slow_nets} {
        lappend slow_nets $net_name
      }
    }
  }
}

set group 16
set dbu [$block getDbUnitsPerMicron]
foreach net_name $slow_nets {
  set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $x $y $pin]
  }
  set loads [lsort -real -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $group} {
    set chunk [lrange $loads $first [expr {$first + $group - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $chunk {
      lassign $load x y pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $pin
    }
    set x [expr {double($sum_x) / [llength $chunk] / $dbu}]
    set y [expr {double($sum_y) / [llength $chunk] / $dbu}]
    insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list $x $y] -buffer_name slew_split -net_name slew_split_net
  }
  puts "ECO: $net_name split into groups of $group loads"
}
repair_timing_helper -setup

# Without ECO_PRICE_NEW_NETS, repair prices the wires of new nets at zero
# here (EST-0027). In R17 the tile's hold buffers kept the 10 ps setup
# margin in that estimate and left input paths 23 ps short of setup after
# the route, on endpoints that had met hold at sign-off before the repair. A level may therefore give the
# hold step a setup guard and a hold margin of its own (ECO_SETUP_GUARD,
# ECO_HOLD_SLACK_MARGIN); without them the hold step keeps the flow's.
set flow_margins [list $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)]
if {[env_var_exists_and_non_empty ECO_SETUP_GUARD]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_GUARD)
}
if {[env_var_exists_and_non_empty ECO_HOLD_SLACK_MARGIN]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
}

# Hold repair by threshold swap. In R19 the engine's repair put 413 hold
# buffers at the west pins, where the input register's paths already held
# 2,936 hold buffers of the earlier stages, and global routing overflowed
# there; the same database routed again without the repair had no overflow.
# A level may therefore name a cell, a slower twin of the same footprint and
# pins, and the twin's expected hold gain in ps (ECO_HOLD_SWAP). Cells of the
# first type on the data path of an endpoint under the hold margin then
# become the twin, as many as the miss needs at that gain, nearest the
# endpoint first; a swap that leaves less setup slack at the cell's output
# than the hold step's setup guard is undone. A swap moves no cell and no
# wire. The twin is then also free for the hold step's own buffers.
proc eco_hold_swap {from to hold_margin setup_guard per_cell} {
  set kept 0
  set reverted 0
  set barred [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    # A path object does not survive a change to the netlist, so the paths
    # are read out in full before any cell changes.
    set work {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          set inst [get_cells -of_objects $pin]
          set name [get_full_name $inst]
          if {[get_property $inst ref_name] eq $from && ![dict exists $barred $name]} {
            lappend cells $name [get_full_name $pin]
          }
        }
      }
      lappend work [get_property $path slack] $cells
    }
    # Each endpoint takes as many swaps as its miss needs at the expected
    # gain a cell, nearest the endpoint first.
    set changed {}
    foreach {slack cells} $work {
      set need [expr {int(ceil(($hold_margin - $slack) / $per_cell))}]
      set pairs {}
      foreach {name pin} $cells { set pairs [linsert $pairs 0 [list $name $pin]] }
      foreach pair [lrange $pairs 0 [expr {$need - 1}]] {
        lassign $pair name pin
        set inst [get_cells $name]
        if {[get_property $inst ref_name] eq $from} {
          replace_cell $inst $to
          lappend changed $name $pin
        }
      }
    }
    # Swaps that leave less setup slack than the guard go back.
    set back {}
    foreach {name pin} $changed {
      if {[get_property [sta::find_pin $pin] slack_max] < $setup_guard} {
        lappend back $name
      }
    }
    foreach name $back {
      replace_cell [get_cells $name] $from
      dict set barred $name 1
    }
    set n [expr {[llength $changed] / 2 - [llength $back]}]
    incr kept $n
    incr reverted [llength $back]
    puts "ECO: hold swap round $round, [expr {[llength $work] / 2}] endpoints under the margin, $n cells to $to, [llength $back] back"
    if {$n == 0} {
      break
    }
  }
  puts "ECO: hold swap kept $kept cells, $reverted returned for setup"
  return $kept
}

if {[env_var_exists_and_non_empty ECO_HOLD_SWAP]} {
  lassign $::env(ECO_HOLD_SWAP) swap_from swap_to swap_gain
  unset_dont_use [get_lib_cells */$swap_to]
  eco_hold_swap $swap_from $swap_to $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $swap_gain
}
repair_timing_helper -hold
lassign $flow_margins ::env(SETUP_SLACK_MARGIN) ::env(HOLD_SLACK_MARGIN)

# Cells that repair left alone stay where they are.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set moved 0
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $entry 0] eq [[$inst getMaster] getName] && [lindex $entry 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "ECO: $changed new or resized cells, $moved unchanged cells moved"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Takes up the wires of every signal net for which the test returns true.
proc eco_take_up {block test} {
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [{*}$test $net]} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  return $taken
}

proc eco_any_net {net} {
  return 1
}

# A routed net keeps its wires if it has the same pins as before the repair
# and each of its cells stands where it stood, on a master of the same
# footprint.
proc eco_net_changed {net} {
  global net_pins before
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name]} {
      return 1
    }
    lassign [dict get $before $inst_name] master_name location
    if {$location ne [$inst getLocation]} {
      return 1
    }
    set master [$inst getMaster]
    if {$master_name ne [$master getName]} {
      set old_master [[ord::get_db] findMaster $master_name]
      if {[eco_footprint $old_master] ne [eco_footprint $master]} {
        return 1
      }
    }
  }
  return 0
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# In R19 the engine's repair added 3,074 buffers, and global routing stopped
# on overflow in one corner alone (1,632 over 821 edges, all at x < 25 um and
# y from 50 to 100 um, where 407 pins and the input register already hold
# 3,159 buffers). With ECO_ALLOW_CONGESTION a level leaves such overflow to
# detailed routing, and the routing check judges the result.
source $::env(FASTROUTE_TCL)
set grt_args $::env(GLOBAL_ROUTE_ARGS)
if {[env_var_equals ECO_ALLOW_CONGESTION 1]} {
  lappend grt_args -allow_congestion
}
# The routing stage's layer assignment by resistance holds here too.
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  lappend grt_args -resistance_aware
}

if {$keep_wires} {
  # The changed nets are routed again; every other net keeps its wires and
  # its guides. The global router's incremental step, started before the
  # repair on R25's routed database, stopped in the setup repair (GRT-0703,
  # no segment at a pin position), so the global route is made again for
  # every net, and the nets that keep their wires then get their own guides
  # back. The detailed router takes a net's wires as its route where they
  # lie in its guides; nets without guides it cannot take up, and in R27,
  # with the guides of the kept nets cleared, 116 violations stayed after
  # 16 iterations.
  set taken [eco_take_up $block eco_net_changed]
  puts "ECO: wires of $taken changed nets taken up, the rest kept"
  set kept_guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set kept_guides [$net getName] $guides
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/${eco_name}_congestion.rpt {*}$grt_args
  dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
  }
  puts "ECO: guides of [dict size $kept_guides] routed nets put back"

  # An incremental detailed route can stop on a pin without an access point
  # on a net that the repair did not touch (DRT-1231; R27's second round,
  # R37 and R42, in R42 in its second iteration). The nets of the pins that
  # it names then lose their wires too, and the route is made again, up to
  # three times. Should it still stop, every signal wire is taken up and
  # the nets are routed again in their guides, without a new global route:
  # in R42 a new global route of every net ended at 781 violations.
  set route_drc $::env(REPORTS_DIR)/${eco_name}_drc.rpt
  set routed 0
  for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $route_drc -verbose 1 {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      set routed 1
      break
    }
    puts "ECO: incremental detailed route $attempt stopped: $message"
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    set nets {}
    foreach {line pin_name} $pins {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "ECO: pin $pin_name named by DRT-1231 not found"
        continue
      }
      lappend nets [$iterm getNet]
    }
    if {[llength $nets] == 0} {
      puts "ECO: no net named by DRT-1231 in the route's output"
      break
    }
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO: wires of [$net getName] taken up (DRT-1231)"
    }
  }
  if {!$routed} {
    set taken [eco_take_up $block eco_any_net]
    puts "ECO: wires of $taken nets taken up, guides kept"
    detailed_route -output_drc $route_drc -verbose 1 {*}$route_args
  }
  # The kit has no antenna diode (GRT-0246 in the routing stage), so the
  # antennas are checked and reported only.
  check_antennas -report_file $::env(REPORTS_DIR)/${eco_name}_antennas.log
} else {
  set taken [eco_take_up $block eco_any_net]
  puts "ECO: wires of $taken nets taken up"
  global_route -congestion_report_file $::env(REPORTS_DIR)/${eco_name}_congestion.rpt {*}$grt_args
  if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
    repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
    check_placement -verbose
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/${eco_name}_drc.rpt -verbose 1 {*}$route_args
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction drops the router's patches, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract ${eco_name}_after
eco_report "after repair and routing, extracted"
