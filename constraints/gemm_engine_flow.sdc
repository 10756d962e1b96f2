# ==============================================================================
# gemm_engine_flow.sdc : engine constraints for placement and routing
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
# Scan enable is left free, so functional and shift paths are both repaired at
# the functional period.

source [file join [file dirname [info script]] gemm_engine_common.sdc]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
# Scan enable reaches flops of both clocks and changes only between shift and
# capture, so its tree is bounded to half a main period rather than timed
# against either clock.
set_max_delay $clk_scan_budget -from [get_ports scan_en]
