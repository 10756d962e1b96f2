# =============================================================================
# abstract.tcl : LEF and one corner's Liberty of a level
# =============================================================================

# The views are timed without the constraints' driving cells, because
# write_timing_model counts the clock port's driver into every arc. Only one
# corner is loaded, or the fast view takes the slow clock-to-output.
set stem [file rootname $::env(ABSTRACT_ODB)]
set stage [string index $stem 0]
set sdc [expr {$stage >= 6 ? "6_final.sdc" : $stage >= 4 ? "4_cts.sdc" : "3_place.sdc"}]

set canonical [open $::env(RESULTS_DIR)/$sdc]
set filtered [open $::env(RESULTS_DIR)/${stem}_views.sdc w]
foreach line [split [read $canonical] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $filtered $line
  }
}
close $canonical
close $filtered

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_ODB) ${stem}_views.sdc

if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} elseif {$stage >= 5} {
  error "$stem.spef is missing"
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set liberty $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $liberty

# The model's arcs are scalar and were taken with ideal input edges, which
# hid the first cell's delay behind a slow edge: a 1.43 ns edge at a tile
# input cost 150 ps in flat timing that the view did not show (R14). Setup
# arcs are therefore taken again at the input slew limit, and every data
# input carries that limit, so the level above must meet it. Hold arcs keep
# the ideal edge, which is their worst case.
set input_slew_limit 100
set data_inputs [lmap port [all_inputs -no_clocks] {get_name $port}]
set_input_transition $input_slew_limit [all_inputs -no_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $liberty.slow_edge

set model [open $liberty]
set ideal [split [read $model] \n]
close $model
set model [open $liberty.slow_edge]
set slow [split [read $model] \n]
close $model
file delete $liberty.slow_edge

set model [open $liberty w]
set kind ""
set pin ""
foreach line $ideal slow_line $slow {
  regexp {(?:pin|bus)\("([^"]+)"\)} $line -> pin
  regexp {timing_type : (\w+);} $line -> kind
  if {[string match setup_* $kind]} {
    set line $slow_line
  }
  puts $model $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin in $data_inputs} {
    puts $model "${indent}max_transition : $input_slew_limit;"
  }
}
close $model

# Before the tree is built, clocks are ideal at both levels, but the model
# prices the unbuffered clock net as the block's insertion (1.9 ns for the
# tile), which the level above then takes off every output arc. The clock
# tree paths are set to zero to match the ideal clock of the arcs.
if {$stage < 4} {
  set model [open $liberty]
  set lines [split [read $model] \n]
  close $model
  set pending 0
  set model [open $liberty w]
  foreach line $lines {
    if {[string match *_clock_tree_path* $line]} {
      set pending 2
    } elseif {$pending && [regsub {values\("[-0-9.]+"\)} $line {values("0.00000")} line]} {
      incr pending -1
    }
    puts $model $line
  }
  close $model
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef

  # scan view: the length of the block's chains, for the level above
  set block [ord::get_db_block]
  set flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
  set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
  set scan [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME).scan w]
  puts $scan [format "%-14s %6d" chains $chains]
  puts $scan [format "%-14s %6d" flops $flops]
  puts $scan [format "%-14s %6d" chain_length [expr {round(double($flops) / $chains)}]]
  close $scan
}
