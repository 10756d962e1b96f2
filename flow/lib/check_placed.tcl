# =============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed level
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 2_floorplan.sdc

set block [ord::get_db_block]
set failures {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The committed constraints are read again from their own folder, because the
# copy that the flow keeps has already dropped whatever matched nothing.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log \n] {
  if {[regexp {not found} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [sta::redirect_string_end]
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    lappend failures "timing setup: [string trim $line]"
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -exact -index 1 \
  [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getType]}] BLOCK]

foreach entry $macros {
  set macro [lindex $entry 0]
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[info exists ::env(MACRO_ORIENTATIONS)]} {
    set allowed [dict get $::env(MACRO_ORIENTATIONS) [[$macro getMaster] getName]]
    if {[$macro getOrient] ni $allowed} {
      lappend failures "macro $name is placed [$macro getOrient], allowed $allowed"
    }
  }
}

# pairwise overlap
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i 0] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j 0] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend failures "macros [[lindex $macros $i 0] getName] and [[lindex $macros $j 0] getName] overlap"
    }
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 20} {
  lappend failures "[expr {$unconnected - 20}] more supply pins are unconnected"
}

# Cells are not yet on rows after global placement, so the grid is checked
# against the supply pins of the block alone and the cells by their nets.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      lappend failures "grid of [$net getName]: $message"
    }
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/placed_checks.rpt w]
puts $report "macros checked: [llength $macros]"
puts $report "failures: [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/placed_checks.rpt]

if {[llength $failures]} {
  file rename -force $::env(REPORTS_DIR)/placed_checks.rpt $::env(REPORTS_DIR)/placed_checks.failed.rpt
  utl::error FLW 903 "Placed design fails [llength $failures] flow checks."
}
