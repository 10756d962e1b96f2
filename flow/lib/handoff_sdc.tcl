# =============================================================================
# handoff_sdc.tcl : hand-off SDC of one mode, written or read back
# =============================================================================

# The level is read from its hand-off netlist and SPEF, at the slow and the
# fast corner. The final database is not read here: a clock gate and a net
# that repair cloned at the engine's top carry hierarchy dividers in their
# names (clone_1_u_input/u_input_gate/u_icg, clonenet_1_u_input/input_clk),
# which a SPEF read on the database cannot match, so the clone of the input
# register's clock gate would stay unannotated. The netlist escapes those
# names, and its SPEF read matches every one.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)

# Read by corner name: one read for all corners left the fast corner's hold
# some 6 ps off sign-off's in the swap stage.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Written: the port budgets count from the register clock pin nearest the
# mean clock arrival at both corners, which the mode's constraints find on
# the propagated tree. The written file names that pin in every port delay
# and needs no helper script. Read back: the written file alone.
if {[env_var_exists_and_non_empty HANDOFF_MODE_SDC]} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
} else {
  read_sdc $::env(HANDOFF_SDC)
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# scripts/handoff.py compares both sessions' lines.
puts "handoff: check_setup begin"
check_setup -verbose
puts "handoff: check_setup end"

foreach {corner kind} {slow max fast min} {
  set slacks [lmap path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
    get_property $path slack
  }]
  puts [format "handoff: %s %s %.4f" $kind $corner [tcl::mathfunc::min {*}$slacks]]
}
