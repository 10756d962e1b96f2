# =============================================================================
# supplies.tcl : supply pins of cells added by repair
# =============================================================================

# Buffers that repair adds after the grid is built have no supply net until
# the connection rules stored with the grid are applied again.
global_connect
