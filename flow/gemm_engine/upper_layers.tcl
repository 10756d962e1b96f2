# =============================================================================
# upper_layers.tcl : resistance of M8 and M9 for extraction and drop
# =============================================================================

# The platform's technology gives M8 and M9 no resistance (PSM-0021), so
# they take the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
