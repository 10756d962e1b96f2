# =============================================================================
# eco_timing.tcl : timing queries shared by the stages on the routed database
# =============================================================================

# Sourced by eco_swap.tcl and eco_slew.tcl for their procedures.

# The cells on a path's data side, as instance name and output pin name,
# from the startpoint on. Ports and the blocks have no twin and drop out.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} inst]} {
      continue
    }
    if {$inst ne ""} {
      lappend cells [get_full_name $inst] [get_full_name $pin]
    }
  }
  return $cells
}

# The worst slack of one kind over a cell's pins. At a register's data pin
# the check depends on the register's own threshold: in R36 the setup
# swaps took u_weight_register/dist_wgt_data[155] from LVT to SLVT, its
# hold time grew, and the hold check at its D pin ended at -2.6 ps at FF
# while the guard, read at the cell's output alone, saw the slack of the
# paths that the register launches (R36 probe on the final database).
# A combinational cell's output carries every path through its inputs, so
# the inputs change the figure only for registers and clock gates.
proc cell_slack {name kind} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $kind slack on the pins of $name"
  }
  return $worst
}

# the latest rising arrival at a pin, at one corner
proc clock_arrival {pin corner} {
  set latest 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* $corner *" " [$path tag] "] && [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  return $latest
}
