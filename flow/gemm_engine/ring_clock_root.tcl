# =============================================================================
# ring_clock_root.tcl : ring_clk root wire buffered through a tile channel
# =============================================================================

# The ring_clk pin is on the north edge and its tree root in the spine, so
# the port's own driver reached the root buffers over 235 um of M4 to M6
# round the north tile (4.3 kohm, 44 fF), at 0.536 ns of slew against 0.32 ns
# in R14. The tree builder's long-wire repair judged the wire by its
# placement estimate and left it. A buffer goes under the pin and a second
# halfway down the nearest channel between north tiles, and the root
# buffers hang on the second.
set block [ord::get_db_block]
set ring_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set port [$block findBTerm ring_clk]
set port_net [$port getNet]
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# north tiles, west to east
set north_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile" && [$inst getOrient] eq "R0"} {
    lappend north_tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set north_tiles [lmap entry [lsort -integer -index 0 $north_tiles] {lindex $entry 1}]
set tile_bottom [[[lindex $north_tiles 0] getBBox] yMin]
set tile_top [[[lindex $north_tiles 0] getBBox] yMax]

# channel nearest the pin
set channel_x ""
foreach west [lrange $north_tiles 0 end-1] east [lrange $north_tiles 1 end] {
  set centre [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  if {$channel_x eq "" || abs($centre - $pin_x) < abs($channel_x - $pin_x)} {
    set channel_x $centre
  }
}

# pin buffer in the north band, channel buffer halfway down the channel
set core_top [[$block getCoreArea] yMax]
set steps [list \
  ring_clock_pin_buffer     $pin_x     [expr {($tile_top + $core_top) / 2}] \
  ring_clock_channel_buffer $channel_x [expr {($tile_bottom + $tile_top) / 2}]]

set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

set driving_net $port_net
foreach {name x y} $steps {
  set buffer [odb::dbInst_create $block $ring_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driving_net
  [$buffer findITerm Y] connect $net
  set driving_net $net
}

foreach iterm $loads {
  $iterm disconnect
  $iterm connect $driving_net
}
puts "ring_clk: [llength $loads] root loads behind ring_clock_pin_buffer and ring_clock_channel_buffer (channel at [ord::dbu_to_microns $channel_x] um)"
global_connect
