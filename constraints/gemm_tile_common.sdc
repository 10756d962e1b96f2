# ==============================================================================
# gemm_tile_common.sdc : tile derates, drivers, loads and port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the tile's registers. Of the
# 862 ps that setup uncertainty leaves in a cycle, the budget is the engine's
# share and the remainder is the tile's. Repeated M5 wire at SS costs 0.47 to
# 0.57 ps/um (BUFx12f to BUFx6f every 80 um), planned here at 0.55 ps/um.
#
#   input path, engine register to tile port           ps
#     clock to output, DFFHQNx1 at SS                  95
#     replay multiplexer                               30
#     550 um of repeated wire                         303
#     5% late derate                                   21
#     clock skew, engine to tile register              40
#     engine total                                    489
#     budget                                          650
#     tile share, 862 - 650                           212
#
#   output path, tile port to center aligner           ps
#     150 um of repeated wire                          83
#     fault injection gate                             15
#     alignment shifter, six levels                   150
#     setup                                            11
#     5% late derate                                   13
#     clock skew, tile to engine register              40
#     engine total                                    312
#     budget                                          550
#     tile share, 862 - 550                           312
#
# Every tile port is registered at the boundary, so the tile needs about 100 ps
# of its input share and 160 ps of its output share.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# activations
set_input_delay  {*}$clk_reference -max 650 [get_ports {act_valid act_phase act_data[*]}]
set_input_delay  {*}$clk_reference -min 0   [get_ports {act_valid act_phase act_data[*]}]

# weights
set_input_delay  {*}$clk_reference -max 650 [get_ports {wgt_valid wgt_scale wgt_column[*] wgt_data[*]}]
set_input_delay  {*}$clk_reference -min 0   [get_ports {wgt_valid wgt_scale wgt_column[*] wgt_data[*]}]

# synchronous reset from the engine's distribution register
set_input_delay  {*}$clk_reference -max 650 [get_ports rst]
set_input_delay  {*}$clk_reference -min 0   [get_ports rst]

# block sums
set_output_delay {*}$clk_reference -max 550 [get_ports {sum_valid sum_phase sum_data[*] sum_nan[*]}]
set_output_delay {*}$clk_reference -min 0   [get_ports {sum_valid sum_phase sum_data[*] sum_nan[*]}]

# scan chain ends, half a period in every mode
set scan_budget [expr {0.5 * [get_property [get_clocks clk] period]}]
set_input_delay  {*}$clk_reference -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_reference -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$clk_reference -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0            [get_ports {scan_out[*]}]
