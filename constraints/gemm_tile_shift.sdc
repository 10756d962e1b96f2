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

# ------------------------------------------------------------------------------
# Clock port driver
# ------------------------------------------------------------------------------
# In the engine, each tile's clock port is driven by a BUFx12_ASAP7_75t_L of
# the engine's tile clock tree. Sign-off takes drivers of drive 8 at most, so
# the port is driven here by BUFx8_ASAP7_75t_L. The flow constraints keep the
# weaker BUFx2_ASAP7_75t_R of every other input, which the tile was built
# against.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
