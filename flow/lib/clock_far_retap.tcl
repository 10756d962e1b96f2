# =============================================================================
# clock_far_retap.tcl : far leaf groups fed from higher in the tree
# =============================================================================

# The placement estimate prices a clock wire by its Steiner length at M5's
# resistance, while the router takes the clock round the tiles on M4 to M7.
# In R22's global route, the trunk that clock_far_sinks.tcl builds from
# clkbuf_3_6_1_clk_regs to the north edge took 133 ps where the estimate at
# the tree had seen little, and clock_leaf_balance.tcl had delayed another
# far branch that was in fact late. Here the design is routed globally, the
# far groups' registers are timed on that route, and each group that is
# later than its clock's mean by more than far_retap_tolerance has its
# near buffer moved up the tree, through buffers only, to the net whose
# arrival best makes up the lateness. The leaf balance after this script
# then reads the global route's parasitics too. A tolerance of 30 ps left
# the first branch's 1,056 registers 20.5 ps late, and setup at global
# routing came out 7.7 ps worse than with them moved (R24, R23).
set block [ord::get_db_block]
set far_retap_tolerance 15e-12

source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing
set ::clock_balance_parasitics global_routing
report_worst_slack -max

# mean early arrival of a clock's register clock pins at one corner
proc retap_clock_mean {clock corner} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    lappend pins [get_full_name $pin]
  }
  return [mean_of $pins $corner]
}

set retap_means [dict create]
set retap_pin_clock [dict create]
foreach clock {clk ring_clk} {
  if {[llength [get_clocks -quiet $clock]]} {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      dict set retap_pin_clock [get_full_name $pin] $clock
    }
    dict set retap_means $clock [retap_clock_mean $clock slow]
    puts [format "retap: %s register mean at slow %.1f ps" $clock [expr {[dict get $retap_means $clock] * 1e12}]]
  }
}

set retapped 0
foreach near [$block getInsts] {
  if {![string match clock_far_leaf_near_* [$near getName]]} {
    continue
  }
  set trunk [[$near findITerm Y] getNet]
  set far ""
  foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
      set far [$iterm getInst]
    }
  }
  if {$far eq ""} {
    continue
  }
  set sinks [sinks_below [[$far findITerm Y] getNet]]
  if {![llength $sinks]} {
    continue
  }
  set clock ""
  set first [get_full_name [get_pins [lindex $sinks 0]]]
  if {[dict exists $retap_pin_clock $first]} {
    set clock [dict get $retap_pin_clock $first]
  }
  if {![dict exists $retap_means $clock]} {
    puts "retap: [$near getName]: clock of [lindex $sinks 0] not known"
    continue
  }
  set late [expr {[mean_of $sinks slow] - [dict get $retap_means $clock]}]
  set a0 [early_arrival [get_pins [$near getName]/A] slow]
  if {$late < $far_retap_tolerance || $a0 eq ""} {
    puts [format "retap: %s: %d registers %.1f ps from the %s mean, left" [$near getName] [llength $sinks] [expr {$late * 1e12}] $clock]
    continue
  }

  # upstream taps through buffers: {net arrival driver}
  set best_net [[$near findITerm A] getNet]
  set best_error $late
  set best_driver ""
  set net $best_net
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    set up [$input getNet]
    if {$up eq "NULL"} {
      break
    }
    set arrival [early_arrival [get_pins [$inst getName]/A] slow]
    if {$arrival eq ""} {
      break
    }
    set error [expr {abs(($a0 - $arrival) - $late)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $up
      set best_driver [$up getFirstOutput]
    }
    set net $up
  }
  if {$best_driver eq "" || $best_driver eq "NULL"} {
    puts [format "retap: %s: %.1f ps late, no better tap" [$near getName] [expr {$late * 1e12}]]
    continue
  }
  [$near findITerm A] disconnect
  [$near findITerm A] connect $best_net
  $near setLocation {*}[[$best_driver getInst] getLocation]
  puts [format "retap: %s: %d registers %.1f ps after the %s mean, fed from %s (%.1f ps left)" \
    [$near getName] [llength $sinks] [expr {$late * 1e12}] $clock [$best_net getName] [expr {$best_error * 1e12}]]
  incr retapped
}
puts "retap: $retapped far groups fed from higher in the tree"
