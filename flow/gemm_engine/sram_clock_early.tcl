# =============================================================================
# sram_clock_early.tcl : SRAM clock pins moved up the tree
# =============================================================================

# The tree builder clocks the SRAMs with the registers around them. Each SRAM
# is moved up its branch until it arrives at least 60 ps ahead of the input
# register's mean, so that the SRAMs' 50 ps input hold is met without buffer
# chains and the read path to the far tiles gains the same time. The write
# path from the input register has most of a period to spare.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# the latest arrival of the rising clock at a pin, at SS
proc late_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* slow *" " [$path tag] "] && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $latest
}

set block [ord::get_db_block]
set register_arrivals {}
foreach inst [$block getInsts] {
  if {[string match u_input/* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend register_arrivals [late_arrival [get_pins "[$inst getName]/CLK"]]
  }
}
if {![llength $register_arrivals]} {
  error "no input register clock pins found"
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "input register mean clock arrival %.1f ps" [expr {$register_mean * 1e12}]]

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# first net up its branch that arrives 100 ps ahead of the input register,
# so that the long wire drives one buffer input instead of the SRAM pin.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set ahead 0
  set levels 0
  while {$ahead < 100e-12} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "no buffer above [$net getName] for [$inst getName]"
    }
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    set ahead [expr {$register_mean - [late_arrival [get_pins "[$buffer getName]/A"]]}]
    incr levels
  }

  set local [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set local_net [odb::dbNet_create $block "sram_clock_$index"]
  $local_net setSigType CLOCK
  set box [$iterm getBBox]
  $local setLocation [$box xMin] [$box yMin]
  $local setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $local_net
  [$local findITerm Y] connect $local_net
  [$local findITerm A] connect $net
  incr index
  puts [format "%s clocked by %s from %s, %d buffers up, %.1f ps ahead of the input register" \
    [$inst getName] [$local getName] [$net getName] $levels [expr {$ahead * 1e12}]]
}
global_connect
