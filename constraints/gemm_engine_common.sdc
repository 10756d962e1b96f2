# ==============================================================================
# gemm_engine_common.sdc : engine derates, drivers, loads, budgets, crossings
# ==============================================================================

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets, clk
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# activations, west
set_input_delay  {*}$clk_reference -max 355 [get_ports {act_valid act_data[*]}]
set_input_delay  {*}$clk_reference -min 0   [get_ports {act_valid act_data[*]}]
set_output_delay {*}$clk_reference -max 355 [get_ports act_ready]
set_output_delay {*}$clk_reference -min 0   [get_ports act_ready]

# weights, west
set_input_delay  {*}$clk_reference -max 400 [get_ports {wgt_valid wgt_data[*]}]
set_input_delay  {*}$clk_reference -min 0   [get_ports {wgt_valid wgt_data[*]}]
set_output_delay {*}$clk_reference -max 400 [get_ports wgt_ready]
set_output_delay {*}$clk_reference -min 0   [get_ports wgt_ready]

# results, east
set_output_delay {*}$clk_reference -max 355 [get_ports {res_valid res_data[*] res_status[*]}]
set_output_delay {*}$clk_reference -min 0   [get_ports {res_valid res_data[*] res_status[*]}]
set_input_delay  {*}$clk_reference -max 355 [get_ports res_ready]
set_input_delay  {*}$clk_reference -min 0   [get_ports res_ready]

# permanent-fault flag, north
set_output_delay {*}$clk_reference -max 445 [get_ports fault_flag]
set_output_delay {*}$clk_reference -min 0   [get_ports fault_flag]

# scan chains 0 to 14, half a period in every mode
set clk_scan_budget [expr {0.5 * [get_property [get_clocks clk] period]}]
set_input_delay  {*}$clk_reference -max $clk_scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay  {*}$clk_reference -min 0                [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$clk_reference -max $clk_scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$clk_reference -min 0                [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# ------------------------------------------------------------------------------
# Port budgets, ring_clk
# ------------------------------------------------------------------------------
set ring_reference [at_mean_arrival ring_clk]

# register ring, north
set_input_delay  {*}$ring_reference -max 4500 [get_ports {ring_in[*]}]
set_input_delay  {*}$ring_reference -min 0    [get_ports {ring_in[*]}]
set_output_delay {*}$ring_reference -max 4500 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_reference -min 0    [get_ports {ring_out[*]}]

# scan chain 15, half a period in every mode
set ring_scan_budget [expr {0.5 * [get_property [get_clocks ring_clk] period]}]
set_input_delay  {*}$ring_reference -max $ring_scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_reference -min 0                 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_reference -max $ring_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_reference -min 0                 [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
set clk_period  [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# rst_n and ring_rst_n clear their synchronizers and force the port handshakes
# low asynchronously, and are released through two flops. Each is bounded to
# one period of its clock, and its hold and removal checks are cut.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Transfers between clk and ring_clk
# ------------------------------------------------------------------------------
# Registers by full name, whether synthesis kept the hierarchy or flattened it.
proc registers_matching {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

set ring_sources [concat \
  [registers_matching {^u_ring[./]u_config[./]held_word\M}] \
  [registers_matching {^u_ring[./]u_config[./]request\M}]]
set clk_sources [concat \
  [registers_matching {^u_ring[./]u_status[./]held_word\M}] \
  [registers_matching {^u_ring[./]u_config[./]acknowledge\M}]]

# The configuration word is stable from its request toggle until two clk edges
# have passed the request through its synchronizer. The status word is loaded
# as the acknowledge toggles and is stable until two ring_clk edges have passed
# it back and the next request arrives. One main clock period therefore bounds
# each word and each toggle, and hold is cut.
set_max_delay $clk_period -ignore_clock_latency -from $ring_sources -to [get_clocks clk]
set_false_path -hold -from $ring_sources -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from $clk_sources -to [get_clocks ring_clk]
set_false_path -hold -from $clk_sources -to [get_clocks ring_clk]
