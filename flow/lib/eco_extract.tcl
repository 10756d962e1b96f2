# =============================================================================
# eco_extract.tcl : extraction for the repair on the routed database
# =============================================================================

# Sourced by eco.tcl for its procedures. Run as a script of its own, with
# ECO_EXTRACT_NAME set, it reads the routed database ECO_ODB, extracts it
# and writes ECO_EXTRACT_NAME.spef to the results folder, and nothing else.

# The technology LEF gives the cut layers no resistance, so extraction would
# leave every via out. They take the platform's values (kilohms) from its RC
# script, as sign-off's extraction does.
proc eco_cut_resistance {} {
  set rc_script [open $::env(SET_RC_TCL)]
  foreach line [split [read $rc_script] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohms * 1000.0}]
      puts "ECO: $cut at [expr {$kohms * 1000.0}] ohms"
    }
  }
  close $rc_script
}

# The one set of extraction rules serves both corners: extraction annotates
# one corner, and the SPEF read back annotates every corner.
proc eco_extract_write {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
}

proc eco_extract {name} {
  eco_extract_write $name
  read_spef $::env(RESULTS_DIR)/$name.spef
}

if {[info exists ::env(ECO_EXTRACT_NAME)]} {
  read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
  eco_cut_resistance
  eco_extract_write $::env(ECO_EXTRACT_NAME)
}
