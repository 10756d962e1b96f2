# ==============================================================================
# flat_timing.tcl : one corner and mode of a level, timed flat
# ==============================================================================

# Inputs come from flat_timing.py as FLAT_* variables.
set out               $::env(FLAT_OUT)
set corner            $::env(FLAT_CORNER)
set mode              $::env(FLAT_MODE)
set top               $::env(FLAT_TOP)
set netlists          $::env(FLAT_NETLISTS)
set top_spef          $::env(FLAT_SPEF)
set block             $::env(FLAT_BLOCK)
set block_spef        $::env(FLAT_BLOCK_SPEF)
set copies_wanted     $::env(FLAT_COPIES)
set sdc_files         $::env(FLAT_SDC)
set cell_libs         $::env(FLAT_CELL_LIBS)
set sram_libs         $::env(FLAT_SRAM_LIBS)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)

file mkdir $out
set status [open $out/status.tsv w]
fconfigure $status -buffering line

proc stop {reason} {
  puts $::status "error\t$reason"
  close $::status
  puts "flat_timing: $reason"
  exit 1
}

foreach file [concat $netlists $top_spef $block_spef $sdc_files $cell_libs $sram_libs] {
  if {![file isfile $file]} {
    stop "missing file $file"
  }
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# The cell libraries go first, because the first Liberty read sets the units
# (ps, fF) and the SRAM views are in ns and pF.
suppress_msg 1212
foreach library $cell_libs {
  read_liberty $library
}

# The SRAMs have a typical view only. The constraints derate it by 10%.
foreach library $sram_libs {
  read_liberty $library
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
foreach netlist $netlists {
  read_verilog $netlist
}
# A cell with neither Liberty nor netlist must stop the run, not become an
# empty black box.
if {[catch {link_design -no_black_boxes $top} message] || ![sta::network_is_linked]} {
  stop "$top did not link, a cell or module is missing (see sta.log)"
}

set copies {}
if {$block ne ""} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $block} {
      lappend copies [get_full_name $cell]
    }
  }
}
if {[llength $copies] != $copies_wanted} {
  stop "$top holds [llength $copies] copies of '$block' ($copies), expected $copies_wanted"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
if {[catch {read_spef $top_spef} message]} {
  stop "read_spef $top_spef failed: $message"
}
foreach copy $copies {
  if {[catch {read_spef -path $copy $block_spef} message]} {
    stop "read_spef -path $copy $block_spef failed: $message"
  }
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_report [open $out/annotation.rpt w]
puts $annotation_report $annotation

# Drivers stand one space in the report, and the loads of a partly annotated
# driver two spaces. A driver that reaches no load (a spare output, a dummy
# clock load) has no parasitics to carry and is not counted. A name that
# cannot be found again counts as loaded.
set unannotated [dict create]
foreach line [split $annotation \n] {
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set loaded 1
  if {[llength $pin] == 1} {
    set loaded 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] || ([$other is_top_level_port] && [sta::pin_direction $other] eq "output")} {
        set loaded 1
      }
    }
    $connected finish
  }
  if {$loaded} {
    set owner [lindex [split $name /] 0]
    set group [expr {$owner in $copies ? $owner : $top}]
    dict lappend unannotated $group $name
    puts $annotation_report "loaded and unannotated: $name"
  }
}
close $annotation_report

set unannotated_count 0
foreach group [concat $top $copies] {
  set count [expr {[dict exists $unannotated $group] ? [llength [dict get $unannotated $group]] : 0}]
  incr unannotated_count $count
  puts $status "unannotated\t$group\t$count"
}
if {$unannotated_count > $unannotated_limit} {
  stop "$unannotated_count loaded drivers without parasitics, more than $unannotated_limit (see annotation.rpt)"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Port budgets in the constraints count from the built tree's mean arrival.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack by capture clock
# ------------------------------------------------------------------------------
# Each endpoint counts once for its capture clock, at its worst slack over
# the path groups. Ends of a bound without a clock go under "none".
if {$::env(FLAT_TIMING)} {
  set table [open $out/timing.tsv w]
  foreach {check delay} {setup max hold min} {
    set worst [dict create]
    set pins [dict create]
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
      set clock [$end target_clk]
      set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
      set pin [get_full_name [$end pin]]
      set slack [sta::format_time [$end slack] 3]
      if {![dict exists $worst $clock $pin] || $slack < [dict get $worst $clock $pin]} {
        dict set worst $clock $pin $slack
        dict set pins $pin [$end pin]
      }
    }

    file delete $out/$check.rpt
    foreach clock [lsort [dict keys $worst]] {
      set slacks [lsort -real -stride 2 -index 1 [dict get $worst $clock]]
      set failing [lmap {pin slack} $slacks {expr {$slack < 0 ? $slack : [continue]}}]
      set tns [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
      puts $table [join [list $check $clock [lindex $slacks 1] $tns [llength $failing]] \t]

      sta::redirect_file_append_begin $out/$check.rpt
      puts "==== $check, captured by $clock, $mode at $corner ===="
      set worst_pins [lmap pin [dict keys [lrange $slacks 0 9]] {dict get $pins $pin}]
      report_checks -path_delay $delay -to $worst_pins -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack -fields {fanout capacitance slew} -digits 1
      sta::redirect_file_end
    }
  }
  close $table
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
if {$::env(FLAT_CLOCKS)} {
  source [file join [file dirname [info script]] clock_tree_report.tcl]
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
# Both modes hold scan_en by case analysis, so its buffer tree is timed here,
# last in the session, with the case lifted. The port takes a zero input delay
# on clk without a reference pin, so an arrival is the delay from the port.
if {$::env(FLAT_SCAN_ENABLE)} {
  set scan_table [open $out/scan_enable.tsv w]

  # period and budget of each scan clock, as the constraints set them
  foreach {clock budget_name} $::env(FLAT_SCAN_BUDGETS) {
    set period missing
    if {[llength [get_clocks -quiet $clock]]} {
      set period [get_property [get_clocks $clock] period]
    }
    set budget missing
    if {[info exists ::$budget_name]} {
      set budget [set ::$budget_name]
    }
    puts $scan_table [join [list clock $clock $period $budget_name $budget] \t]
  }

  # scan flops by group, found by their SE and SI pins
  set scan_pins [dict create]
  foreach group [concat $top $copies] {
    dict set scan_pins $group {}
  }
  foreach cell [all_registers -cells -edge_triggered] {
    set pins [dict create]
    foreach pin [get_pins -of_objects $cell] {
      dict set pins [get_property $pin lib_pin_name] $pin
    }
    if {![dict exists $pins SE] || ![dict exists $pins SI]} {
      continue
    }
    set owner [lindex [split [get_full_name $cell] /] 0]
    set group [expr {$owner in $copies ? $owner : $top}]
    dict lappend scan_pins $group [dict get $pins SE]
  }

  set scan_port [get_ports -quiet scan_en]
  if {![llength $scan_port]} {
    puts $scan_table "error\tthe design has no port scan_en"
  } else {
    unset_case_analysis $scan_port
    set_input_delay 0 -clock clk $scan_port

    # worst of a rising and a falling scan enable at each pin
    set arrivals [dict create]
    set every_pin [concat {*}[dict values $scan_pins]]
    foreach edge {rise fall} {
      if {![llength $every_pin]} {
        break
      }
      foreach end [find_timing_paths -from $scan_port -${edge}_to $every_pin -path_delay max \
                     -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        set arrival [sta::format_time [$end data_arrival_time] 3]
        if {![dict exists $arrivals $pin] || $arrival > [dict get $arrivals $pin]} {
          dict set arrivals $pin $arrival
        }
      }
    }

    # A pin that scan_en does not reach counts as unreached, not as early.
    set latest_pin ""
    foreach group [concat $top $copies] {
      set unreached 0
      set worst none
      set worst_pin none
      foreach pin [dict get $scan_pins $group] {
        set name [get_full_name $pin]
        if {![dict exists $arrivals $name]} {
          incr unreached
        } elseif {$worst eq "none" || [dict get $arrivals $name] > $worst} {
          set worst [dict get $arrivals $name]
          set worst_pin $name
        }
      }
      puts $scan_table [join [list group $group [llength [dict get $scan_pins $group]] $unreached $worst $worst_pin] \t]
      if {$worst ne "none" && ($latest_pin eq "" || $worst > [dict get $arrivals $latest_pin])} {
        set latest_pin $worst_pin
      }
    }

    if {$latest_pin ne ""} {
      sta::redirect_file_begin $out/scan_enable.rpt
      puts "==== scan enable to the latest SE pin, $mode at $corner ===="
      report_checks -path_delay max -from $scan_port -to [sta::find_pin $latest_pin] \
        -fields {fanout capacitance slew} -digits 1
      sta::redirect_file_end
    }
  }
  close $scan_table
}

puts $status "done\t$mode\t$corner"
close $status
