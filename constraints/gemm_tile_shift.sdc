# ==============================================================================
# gemm_tile_shift.sdc : tile constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan enable is held high so that only the shift path reaches each scan flop.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] gemm_tile_common.sdc]
