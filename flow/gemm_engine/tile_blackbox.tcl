# =============================================================================
# tile_blackbox.tcl : tile instances without parameters
# =============================================================================

# The front end leaves the tile's generate variables on every blackboxed tile
# instance as parameters, which the netlist reader of the flow rejects. The
# hardened tile takes none, so they are removed.
set tile_cells [tee -q -s result.string dump t:gemm_tile]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $tile_cells] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:gemm_tile
}
