# ==============================================================================
# gemm_tile_func.sdc : tile constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan enable is held low because shift timing is signed off in the shift mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] gemm_tile_common.sdc]
