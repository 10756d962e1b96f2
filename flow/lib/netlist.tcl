# =============================================================================
# netlist.tcl : synthesized netlist to database with scan flops
# =============================================================================

# This stands in for the stock step that reads the netlist. The flops are
# swapped before the constraints are read, because an exception that names a
# register loses it when the register is rebuilt, and is then written out
# with an empty list.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

source [file join [file dirname [info script]] scan_swap.tcl]

read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
write_db $::env(RESULTS_DIR)/1_synth.odb
write_sdc $::env(RESULTS_DIR)/1_synth.sdc
