# ==============================================================================
# gemm_tile_flow.sdc : tile constraints for placement and routing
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
# Scan enable is left free, so functional and shift paths are both repaired at
# the functional period.

source [file join [file dirname [info script]] gemm_tile_common.sdc]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
set_input_delay {*}$clk_reference -max $scan_budget [get_ports scan_en]
set_input_delay {*}$clk_reference -min 0            [get_ports scan_en]
