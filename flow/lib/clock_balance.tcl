# =============================================================================
# clock_balance.tcl : delay buffers trimmed toward the mean arrival
# =============================================================================

# The tree builder balances the gated branches against the free registers
# with chains of delay buffers, and overshoots: the free registers, which
# hold every port register, came out some 45 ps (FF) after the mean. Port
# budgets count from the mean with no minimum input delay, so their hold
# checks then failed, and the hold buffers broke the same inputs' setup.
# Delay buffers are taken out of each chain while its registers stay later
# than the mean by more than half a buffer.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

# the earliest arrival at a pin, at one corner
proc early_arrival {pin corner} {
  set earliest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $corner *" " [$path tag] "]} {
      continue
    }
    if {$earliest eq "" || [$path arrival] < $earliest} {
      set earliest [$path arrival]
    }
  }
  $paths finish
  return $earliest
}

# register clock pins below a net, through buffers and clock gates
proc sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $found
}

proc mean_of {pins corner} {
  set total 0.0
  set count 0
  foreach name $pins {
    set arrival [early_arrival [get_pins $name] $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

proc clock_mean {corner} {
  report_worst_slack -min
  set clock_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    lappend clock_pins [get_full_name $pin]
  }
  return [mean_of $clock_pins $corner]
}

# chains of delay buffers, each listed from its head
set chains {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
    continue
  }
  set chain [list $inst]
  while 1 {
    set net [[[lindex $chain end] findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    lappend chain [[lindex $loads 0] getInst]
  }
  lappend chains $chain
}

set corners {slow fast}
foreach corner $corners {
  dict set mean $corner [clock_mean $corner]
  puts [format "mean register clock arrival at %s %.1f ps" $corner [expr {[dict get $mean $corner] * 1e12}]]
}

# The count is taken from the corners' average, since the gated branches
# scale differently from the buffer chains between corners.
foreach chain $chains {
  set tail [[[lindex $chain end] findITerm Y] getNet]
  set sinks [sinks_below $tail]
  if {![llength $sinks]} {
    continue
  }
  set counts {}
  set notes {}
  foreach corner $corners {
    set head [early_arrival [get_pins [[lindex $chain 0] getName]/A] $corner]
    set tail_arrival [early_arrival [get_pins [[lindex $chain end] getName]/Y] $corner]
    set step [expr {($tail_arrival - $head) / [llength $chain]}]
    set late [expr {[mean_of $sinks $corner] - [dict get $mean $corner]}]
    lappend counts [expr {$late / $step}]
    lappend notes [format "%s %.1f ps late, %.1f ps a buffer" $corner [expr {$late * 1e12}] [expr {$step * 1e12}]]
  }
  set remove [expr {max(0, min([llength $chain], int(floor([tcl::mathop::+ {*}$counts] / [llength $counts] + 0.5))))}]
  puts "chain of [llength $chain] at [[lindex $chain 0] getName], [llength $sinks] registers: [join $notes {; }]; $remove removed"

  # Each removed buffer's loads move to its input net.
  for {set index 0} {$index < $remove} {incr index} {
    set buffer [lindex $chain end-$index]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
}

estimate_parasitics -placement
foreach corner $corners {
  puts [format "mean register clock arrival at %s after trimming %.1f ps" $corner [expr {[clock_mean $corner] * 1e12}]]
}
