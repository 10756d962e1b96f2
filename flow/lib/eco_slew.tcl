# =============================================================================
# eco_slew.tcl : buffers on routed wires over the slew limit
# =============================================================================

# Runs on the last repair round's database (ECO_ODB) and extraction
# (ECO_SWAP_SPEF), before the threshold swaps. Each net with a load over
# ECO_SLEW_LIMIT (ps) at the slow corner gets a buffer (ECO_SLEW_BUFFER)
# halfway between its driver and those loads, placed around the locked
# rest. In R31 one pin stayed over the limit after the repair round
# (place27792/A, 322.8 ps at SS against 320 ps, 145 um from its BUFx6f
# driver), and no twin of the same outline brought it under (RVT on the
# load: 321.0 ps, R32 probe).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
set block [ord::get_db_block]
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir eco_extract.tcl]
eco_cut_resistance
remove_fillers

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SWAP_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
source [file join $eco_dir eco_timing.tcl]

# Nets that take a new global route, and cells that placement may move.
set split_nets {}
set free_cells {}

# -----------------------------------------------------------------------------
# Buffer drives and clock leaves
# -----------------------------------------------------------------------------

# Both read the extraction as it stands, so they come before any other
# change (flow/lib/eco_size.tcl, flow/lib/eco_leaves.tcl).
proc slew_cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
if {[env_var_exists_and_non_empty ECO_SIZE_TARGET]} {
  source [file join $eco_dir eco_size.tcl]
  foreach name [size_buffers $::env(ECO_SIZE_TARGET) $::env(ECO_SIZE_HOLD_GUARD) $::env(ECO_SIZE_BUFFERS)] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    lappend free_cells [$inst getName]
    lappend split_nets {*}[slew_cell_nets $inst]
  }
}
if {[env_var_exists_and_non_empty ECO_LEAF_TARGET]} {
  source [file join $eco_dir eco_leaves.tcl]
  lassign [leaf_changes] leaf_cells leaf_nets
  lappend free_cells {*}$leaf_cells
  lappend split_nets {*}$leaf_nets
}
set split_nets [lsort -unique $split_nets]

# -----------------------------------------------------------------------------
# Buffers
# -----------------------------------------------------------------------------

set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
set slow_loads [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    # The pin is found by its exact name. A pattern with escaped brackets
    # found no pin of a tile's bus, and in R36 such loads (the tiles' data
    # inputs, whose limit is 100 ps) were passed over without a word.
    set pin [sta::find_pin $pin_name]
    if {$pin ne "NULL" && [get_property $pin direction] eq "input"} {
      dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
    } else {
      puts "slew: $pin_name is not a load pin and is left as it is"
    }
  }
}

# Each net is taken from its load pin, never looked up by name. The
# database escapes the brackets of a bus bit (dist_act_data[428], R35), and
# STA found no net by the name of a port's bus bit (wgt_data[11], R36).
# Clock nets are left to the clock tree.
set dbu [$block getDbUnitsPerMicron]

# Halfway between a driver and its loads can fall inside a tile or an SRAM,
# further from a row than the detailed placer moves a cell: in R42 five of
# 24 buffers found no place (DPL-0036), some at points over the tiles. A
# point inside a macro goes to the nearest point 1 um outside its edge.
set slew_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slew_macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                           [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
proc slew_outside_macros {x y} {
  global slew_macros
  foreach box $slew_macros {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x1 - 1.0}] $y [expr {$x - $x1}]] \
                      [list [expr {$x2 + 1.0}] $y [expr {$x2 - $x}]] \
                      [list $x [expr {$y1 - 1.0}] [expr {$y - $y1}]] \
                      [list $x [expr {$y2 + 1.0}] [expr {$y2 - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] new_x new_y
      puts [format "slew: buffer point (%.1f, %.1f) inside a macro, moved to (%.1f, %.1f)" $x $y $new_x $new_y]
      return [list $new_x $new_y]
    }
  }
  return [list $x $y]
}
dict for {net_name pins} $slow_loads {
  set load_net [get_nets -of_objects [lindex $pins 0]]
  set net [sta::sta_to_db_net $load_net]
  if {[get_property [lindex $pins 0] is_clock]} {
    puts "slew: clock net $net_name is left to the clock tree"
    continue
  }
  if {[$net getFirstOutput] eq "NULL"} {
    puts "slew: $net_name has no cell driver and is left as it is"
    continue
  }
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {($driver_x + double($sum_x) / [llength $pins]) / 2 / $dbu}]
  set y [expr {($driver_y + double($sum_y) / [llength $pins]) / 2 / $dbu}]
  lassign [slew_outside_macros $x $y] x y
  insert_buffer -net $load_net -load_pins $pins \
                -buffer_cell $::env(ECO_SLEW_BUFFER) -location [list $x $y] \
                -buffer_name slew_buffer -net_name slew_buffer_net
  lappend split_nets [$net getName]
  puts [format "slew: %s, %d loads behind a buffer at (%.1f, %.1f)" $net_name [llength $pins] $x $y]
}
puts "slew: [llength $split_nets] nets split"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# A buffer inserted inside a module carries the module's path (R36).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_buffer* [file tail [$inst getName]]] &&
      [lsearch -exact $free_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Should a buffer find no place, the cells within 10 um of it are freed and
# placement runs again. The nets of freed cells that move then take a new
# global route below, as the split nets do.
utl::teeStringBegin
set failed [catch {detailed_placement} message]
set placement_log [utl::teeStringEnd]
set freed [dict create]
if {$failed} {
  set window [expr {10 * $dbu}]
  foreach {line name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $placement_log] {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      error "slew: $name, named by DPL-0035, not found"
    }
    lassign [$buffer getLocation] bx by
    foreach inst $locked {
      lassign [$inst getLocation] ix iy
      if {abs($ix - $bx) <= $window && abs($iy - $by) <= $window && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        dict set freed [$inst getName] [list $ix $iy]
      }
    }
  }
  puts "slew: placement stopped ($message), [dict size $freed] cells near the unplaced buffers freed"
  if {[dict size $freed] == 0} {
    error "slew: no cell freed near the unplaced buffers"
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved_nets 0
dict for {name location} $freed {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $split_nets [$net getName]] < 0} {
        lappend split_nets [$net getName]
        incr moved_nets
      }
    }
  }
}
if {$failed} {
  puts "slew: $moved_nets nets of moved cells take a new global route"
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Every net keeps its guides and the new ones get theirs from a new global
# route, and then every signal wire is taken up and routed again in the
# guides. Routing only the split nets on the swapped database stopped in the
# first pass on a pin without an access point, on a net whose pins and
# cells no stage had changed (DRT-1231, u_center/u_check_sum/u_level2/_101_/A),
# as R27's second repair round had; on the repair round's database the first pass met the
# same 34 violations, and that trial was stopped (R32).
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
  odb::dbWire_destroy [$net getWire]
}
foreach net_name $split_nets {
  dict unset kept_guides $net_name
}
puts "slew: wires of [dict size $kept_guides] nets taken up, their guides kept"

source $::env(FASTROUTE_TCL)
set grt_args $::env(GLOBAL_ROUTE_ARGS)
if {[env_var_equals ECO_ALLOW_CONGESTION 1]} {
  lappend grt_args -allow_congestion
}
# The routing stage's layer assignment by resistance holds here too.
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  lappend grt_args -resistance_aware
}
global_route -congestion_report_file $::env(REPORTS_DIR)/5_5_slew_congestion.rpt {*}$grt_args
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

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_slew_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "slew: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_slew_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction drops the router's patches, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract_write 5_5_slew_after
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_slew_after.spef
}
sta::delays_invalid
puts "== slew buffers, after routing, extracted"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
