# ==============================================================================
# gemm_engine_func.sdc : engine constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
create_clock -name clk -period 889 [get_ports clk]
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
# Scan enable is held low because shift timing is signed off in the shift mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] gemm_engine_common.sdc]
