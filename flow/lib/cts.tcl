# =============================================================================
# cts.tcl : clock tree, port budgets and repair after it
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CTS_ODB) 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
repair_clock_inverters

if {[info exists ::env(CTS_PRE_TCL)]} {
  foreach hook $::env(CTS_PRE_TCL) {
    source $hook
  }
}

clock_tree_synthesis {*}$::env(CTS_ARGS)

if {[info exists ::env(CTS_POST_TCL)]} {
  foreach hook $::env(CTS_POST_TCL) {
    source $hook
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Port budgets against the built tree
# -----------------------------------------------------------------------------
# The constraints are read again with the tree marked as built, so that each
# port delay counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_0_cts_tree.sdc

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing_helper {*}[expr {[info exists ::env(CTS_REPAIR_ARGS)] ? $::env(CTS_REPAIR_ARGS) : ""}]
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
