# =============================================================================
# eco.tcl : slew, setup and hold repair on the routed database
# =============================================================================

# The routed database is extracted with the kit's rules, repaired on those
# parasitics (slew and load first, then setup, then hold), and routed again.
# New and resized cells are placed around the locked rest. In R11 an
# incremental detailed route of a routed tile crashed in its first
# iteration on nets that the repair had not touched, so every signal wire
# is taken up here and the whole design is routed again from fresh guides,
# as the stock routing step does; the placement outside the repaired cells
# stays as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_route.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The one set of extraction rules serves both corners: extraction annotates
# one corner, and the SPEF read back annotates every corner.
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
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

eco_extract 5_4_eco_before
eco_report "before repair, extracted"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
remove_fillers
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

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
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "ECO: wires of $taken nets taken up"

source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction drops the router's patches, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract 5_4_eco_after
eco_report "after repair and routing, extracted"
