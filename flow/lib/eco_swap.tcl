# =============================================================================
# eco_swap.tcl : threshold swaps on the repaired and routed database
# =============================================================================

# Run after the last repair round on 5_route.odb, with that round's
# extraction (ECO_SWAP_SPEF). Cells on the paths that miss a target change
# to a twin of another threshold voltage with the same footprint and pins,
# so that no cell moves and no wire changes, and the database needs no
# route. Setup first: LVT cells on a path under ECO_SWAP_SETUP_TARGET (ps)
# become SLVT, and RVT cells (the repair's hold buffers among them) LVT. Then hold: on a path under ECO_SWAP_HOLD_TARGET (ps), SLVT
# cells become LVT and LVT cells RVT, nearest the endpoint first. A swap
# that leaves less hold slack than ECO_SWAP_HOLD_GUARD, or less setup slack
# than ECO_SWAP_SETUP_GUARD, at the cell's output goes back.
#
# In R27 a second repair round on the routed database stopped in detailed
# routing (DRT-1231), and repair_timing limited to threshold swaps crashed
# OpenROAD (signal 11 in grt::GlobalRouter::addDirtyNet); replace_cell did
# not crash, and in a probe on R28's database 89 such swaps made every clk
# path meet setup in report_checks.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)

# The SPEF is read for each corner by name: read once for all of them, the
# fast corner's hold read some 6 ps off sign-off's on another design, as
# the sign-off command's notes on closing say.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SWAP_SPEF)
}

# The constraints from the clock tree on (FLOW_SDC) are read here, on the
# routed clock and its extraction, as sign-off reads them, and not from the
# routing stage's written SDC: its port delays count from the register that
# stood nearest the mean clock arrival after the tree
# (u_input/captured_data[420], some 50 ps before the routed mean at SS), so
# that R30's flow saw the input paths 50 ps better than sign-off did and
# missed res_ready to u_output_queue/u_output_gate/u_icg/ENA (-7.4 ps at
# sign-off). Read afresh, that path read -8.6 ps (R31 probe).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

foreach name {SETUP_TARGET HOLD_TARGET SETUP_GUARD HOLD_GUARD} {
  set swap_[string tolower $name] $::env(ECO_SWAP_$name)
}
# The twins of every threshold are free here; which ones a swap may take is
# decided below.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells *_ASAP7_75t_R]

proc swap_report {when} {
  puts "== threshold swaps, $when"
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  foreach corner {slow fast} {
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -corner $corner -slack_max 0 \
                   -group_path_count 100000 -endpoint_path_count 1]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      puts "swap: $corner $kind, [llength $paths] endpoints under 0 (worst $worst)"
    }
  }
}

# A master's size, pin names and pin shapes.
proc swap_outline {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# The twin of a master at another threshold ('L', 'SL' or 'R'), or nothing
# if there is none of the same outline or the twin matches a pattern of
# ECO_SWAP_BARRED.
proc swap_twin {ref vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $ref -> stem]} {
    return ""
  }
  set twin $stem$vt
  foreach pattern [expr {[info exists ::env(ECO_SWAP_BARRED)] ? $::env(ECO_SWAP_BARRED) : ""}] {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  set db [ord::get_db]
  set master [$db findMaster $ref]
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL" || [swap_outline $master] ne [swap_outline $twin_master]} {
    return ""
  }
  return $twin
}

# The cells on a path's data side, as instance name and output pin name,
# from the startpoint on. Ports and the blocks have no twin and drop out.
proc swap_path_cells {path} {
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

# One kind of swap in rounds. kind is max (setup) or min (hold); a path
# under target takes its cells whose threshold is in the map (from to ...),
# all of them for setup, and for hold as many as its miss needs at 'gain'
# ps a cell, nearest the endpoint first.
proc swap_rounds {kind corner target map gain guard_kind guard} {
  global swap_count
  set kept 0
  set back_total 0
  set barred [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    # A path object does not survive a change to the netlist, so the paths
    # are read out in full first.
    set work {}
    foreach path [find_timing_paths -path_delay $kind -corner $corner -slack_max $target \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend work [get_property $path slack] [swap_path_cells $path]
    }
    set changed {}
    foreach {slack cells} $work {
      set candidates {}
      foreach {name pin} $cells {
        if {[dict exists $barred $name]} {
          continue
        }
        set ref [get_property [get_cells $name] ref_name]
        if {![regexp {_(L|SL|R)$} $ref -> vt] || ![dict exists $map $vt]} {
          continue
        }
        set twin [swap_twin $ref [dict get $map $vt]]
        if {$twin ne ""} {
          lappend candidates [list $name $pin $ref $twin]
        }
      }
      if {$kind eq "min"} {
        set need [expr {int(ceil(($target - $slack) / $gain))}]
        set candidates [lrange [lreverse $candidates] 0 [expr {$need - 1}]]
      }
      foreach candidate $candidates {
        lassign $candidate name pin ref twin
        set inst [get_cells $name]
        if {[get_property $inst ref_name] eq $ref} {
          replace_cell $inst $twin
          lappend changed $name $pin $ref
        }
      }
    }
    set back 0
    foreach {name pin ref} $changed {
      set inst [get_cells $name]
      if {[get_property [sta::find_pin $pin] slack_$guard_kind] < $guard} {
        replace_cell $inst $ref
        dict set barred $name 1
        incr back
      } else {
        dict incr swap_count "$ref [get_property $inst ref_name]"
      }
    }
    set n [expr {[llength $changed] / 3 - $back}]
    incr kept $n
    incr back_total $back
    puts "swap: $kind round $round, [expr {[llength $work] / 2}] endpoints under $target ps, $n cells swapped, $back back"
    if {$n == 0} {
      break
    }
  }
  puts "swap: $kind, $kept cells kept, $back_total back"
  return $kept
}

set swap_count [dict create]
swap_report "before"
swap_rounds max slow $swap_setup_target {L SL R L} 0 min $swap_hold_guard
swap_rounds min fast $swap_hold_target {SL L L R} 3 max $swap_setup_guard
# After replace_cell, report_worst_slack and report_tns in the same session
# have read a stale worst slack (-1,332.7 ps on R28's database in a probe,
# -877.5 ps in R29's build) while find_timing_paths found no endpoint under
# zero, and a new session on the written database read +3.1 ps; the delays
# are therefore computed again first.
sta::delays_invalid
swap_report "after"
dict for {pair count} $swap_count {
  puts "swap: [lindex $pair 0] to [lindex $pair 1], $count"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
