# ==============================================================================
# gemm_engine_shift.sdc : engine constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Clock ring_clk
# ------------------------------------------------------------------------------
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan enable is held high so that only the shift path reaches each scan flop.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] gemm_engine_common.sdc]
