# =============================================================================
# pins.tcl : tile pins on the south edge, grouped by bus
# =============================================================================

# Every signal and the clock leave on the south edge, which faces the spine in
# both rows (the south row is mirrored). From west to east: activations, clock
# and control, weights, then sums and scan.

set die [[ord::get_db_block] getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set width [ord::dbu_to_microns [$die dx]]

proc south_span {left width from to} {
  return [format "bottom:%.3f-%.3f" [expr {$left + $from * $width}] [expr {$left + $to * $width}]]
}

set_io_pin_constraint -region [south_span $left $width 0.02 0.26] \
  -pin_names [get_ports {act_valid act_phase act_data*}]
set_io_pin_constraint -region [south_span $left $width 0.26 0.30] \
  -pin_names [get_ports {clk rst wgt_valid wgt_scale wgt_column*}]
set_io_pin_constraint -region [south_span $left $width 0.30 0.72] \
  -pin_names [get_ports {wgt_data*}]
set_io_pin_constraint -region [south_span $left $width 0.72 0.98] \
  -pin_names [get_ports {sum_* scan_*}]
