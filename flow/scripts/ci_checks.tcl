source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(CI_STAGE)
set failures {}

# CONSTRAINTS
# A query in the SDC that matches nothing has already stopped the read. In func every endpoint
# must be constrained. In shift, OpenSTA stops the clock at a clock gate whose SE is held at 1,
# so only the read itself is judged there.
if {$::env(SIGNOFF_MODE) eq "func" && ![check_setup -verbose]} {
  lappend failures "check_setup is not clean in func"
}

# MACROS
# Placed and fixed, inside the die, on the manufacturing grid, and clear of each other.
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and both grids hold together. Cells are
# not on their rows before detailed placement, so only the grid itself is traced then.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "Unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
  set legal [expr {[string match 6_* $::env(CI_STAGE)] ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$legal} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "CI check failed: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CI checks passed in $::env(SIGNOFF_MODE)"
