# =============================================================================
# handoff_extract.tcl : hand-off SPEF of a level's final database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(HANDOFF_ODB)
set_thread_count $::env(NUM_CORES)

# The kit has one set of extraction rules, so one SPEF serves every corner.
# The cut layers take the platform's via resistance first, as in the repair
# stages, since the technology LEF gives them none.
source [file join [file dirname [file normalize [info script]]] eco_extract.tcl]
eco_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
