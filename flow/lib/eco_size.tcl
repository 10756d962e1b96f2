# =============================================================================
# eco_size.tcl : buffer drives on the worst paths, timed on the extraction
# =============================================================================

# Sourced by eco_slew.tcl once the last repair round's extraction and the
# constraints are read, before the slew buffers. The repair rounds price a
# resized or new net by the placement estimate, which in R43 read the long
# nets' capacitance 17 to 27% low: each round ended at +10 ps on its own
# view and at -71.1 and -53.8 ps extracted, on u_replay_mux/slice_select[7]
# to u_tile_7/act_data[10], whose wire to the south-east corner runs
# through BUFx2 and BUFx3 cells. Here a buffer on such a path changes its
# drive while the routed wires keep their extraction, since replace_cell
# keeps a net's parasitics. In a probe on R43's final database with
# sign-off's extraction, six buffers on that path at larger drives moved it
# from -50.0 to +2.9 ps.
#
# An endpoint under ECO_SIZE_TARGET (ps) at the slow corner, worst first,
# has the buffers of its worst path tried at each drive of ECO_SIZE_BUFFERS
# that is at least as wide as the cell, in the cell's own threshold. Each
# buffer keeps the drive that gives the endpoint most slack, if that gains
# 1 ps or more and leaves the hold slack on the cell's pins at or above
# ECO_SIZE_HOLD_GUARD (ps) at every corner, or no lower than it was. The
# resized cells are returned, for placement and a new global route of
# their nets.
proc size_endpoint_slack {endpoint} {
  set path [find_timing_paths -to $endpoint -path_delay max -corner slow]
  return [expr {$path eq "" ? 1e30 : [get_property $path slack]}]
}

proc size_buffers {target hold_guard drives} {
  set db [ord::get_db]
  set resized [dict create]
  for {set pass 1} {$pass <= 2} {incr pass} {
    # A path object does not survive a change to the netlist, so the
    # endpoints and their paths' cells are read out first.
    set work {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $target \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend work [get_property $path endpoint] [get_property $path slack] [path_cells $path]
    }
    puts "size: pass $pass, [expr {[llength $work] / 3}] endpoints under $target ps at the slow corner"
    set changed 0
    foreach {endpoint slack cells} $work {
      set start [size_endpoint_slack $endpoint]
      foreach {name pin} $cells {
        set inst [get_cells $name]
        set ref [get_property $inst ref_name]
        if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|SL|R)$} $ref -> vt]} {
          continue
        }
        set width [[$db findMaster $ref] getWidth]
        set hold_before [cell_slack $name min]
        set best $ref
        set best_slack [size_endpoint_slack $endpoint]
        set before_slack $best_slack
        foreach drive $drives {
          set master ${drive}_ASAP7_75t_$vt
          set db_master [$db findMaster $master]
          if {$master eq $ref || $db_master eq "NULL" || [$db_master getWidth] < $width} {
            continue
          }
          replace_cell $inst $master
          set trial [size_endpoint_slack $endpoint]
          set hold [cell_slack $name min]
          if {$trial >= $best_slack + 1.0 && ($hold >= $hold_guard || $hold >= $hold_before)} {
            set best $master
            set best_slack $trial
          }
        }
        replace_cell $inst $best
        if {$best ne $ref} {
          puts [format "size: %s %s to %s, %s %.1f to %.1f ps" $name $ref $best \
                  [get_full_name $endpoint] $before_slack $best_slack]
          if {![dict exists $resized $name]} {
            dict set resized $name $ref
          }
          incr changed
        }
      }
      puts [format "size: %s %.1f to %.1f ps" [get_full_name $endpoint] \
              $start [size_endpoint_slack $endpoint]]
    }
    if {$changed == 0} {
      break
    }
  }
  puts "size: [dict size $resized] buffers at a new drive"
  return [dict keys $resized]
}
