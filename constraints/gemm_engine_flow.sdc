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
# Scan enable changes only between shift and capture, and sign-off holds it
# by case analysis in each mode. Here it is timed as a clk input with the
# whole main period, so that placement builds and sizes its tree across the
# die and hold repair sees its paths. The ring_clk flops of chain 15 take it
# across the asynchronous boundary, where the flow has no clock relation to
# time it by, so those paths are left to the tree's slew and load repair.
set_input_delay {*}$clk_reference -max 0 [get_ports scan_en]
set_input_delay {*}$clk_reference -min 0 [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
