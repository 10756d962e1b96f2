# =============================================================================
# pins.tcl : engine pins on the west, east and north edges
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]

proc bits {bus from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# -----------------------------------------------------------------------------
# West: activations and weights
# -----------------------------------------------------------------------------

# Blocks 0 to 3 enter beside the north row, blocks 4 to 7 beside the south
# row, and the scales, weights and handshakes at the spine.
set spine [format "%.3f-%.3f" $::spine_bottom $::spine_top]
set_io_pin_constraint -region "left:[format %.3f $::spine_top]-*" \
  -pin_names [get_ports [bits act_data 0 511]]
set_io_pin_constraint -region "left:*-[format %.3f $::spine_bottom]" \
  -pin_names [get_ports [bits act_data 512 1023]]
set_io_pin_constraint -region "left:$spine" \
  -pin_names [get_ports [concat act_valid act_ready [bits act_data 1024 1055] wgt_*]]

# -----------------------------------------------------------------------------
# East: results
# -----------------------------------------------------------------------------

set_io_pin_constraint -region "right:$spine" -pin_names [get_ports res_*]

# -----------------------------------------------------------------------------
# North: clocks, resets, ring, fault flag and scan
# -----------------------------------------------------------------------------

set_io_pin_constraint -region "top:*" \
  -pin_names [get_ports {clk ring_clk rst_n ring_rst_n ring_in* ring_out* fault_flag scan_*}]
