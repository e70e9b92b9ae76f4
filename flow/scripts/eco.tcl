source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# ECO ON THE ROUTED DATABASE
# Timing from the parasitics extracted off the routed stage, repair in the mode that SIGNOFF_MODE
# names, and routing for only the nets whose pins changed.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
load_stage $eco_input.odb {slow fast}
set_dont_use $dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $build/$eco_input.spef
}
read_tree_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set changed [dict create]

# LEVEL ADDITIONS
# A level's own ECO steps, which may also set a margin for the slew repair.
set eco_slew_margin 0
if {[file exists $project/flow/$level/eco.tcl]} {
  source $project/flow/$level/eco.tcl
}

# REPAIR
# Slew and capacitance first, on the extracted wires, then setup and hold.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# LEGALIZATION
# Only new and resized cells move; the rest are locked around the placer.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
  }
}
global_connect
check_placement -verbose

# ROUTING
# Every net of a new, moved or resized cell loses its wires and is routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master status
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    puts "ECO: $name removed"
  }
}
puts "ECO: [dict size $changed] nets to route again"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/${eco_output}_congestion.rpt

# The router can stop on a pin of an untouched net that lost its access point to a new neighbour
# (DRT-1231). The pins are read back from the stage's log, their nets lose their wires as well,
# and the route runs again.
proc access_point_nets {log_file} {
  global block
  set file [open $log_file]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    dict set nets [$net getName] $net
  }
  return $nets
}

for {set attempt 1} {[dict size $changed]} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/${eco_output}_drc.rpt -verbose 1} message]} break
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set stranded [access_point_nets $::env(ECO_LOG)]
  if {![dict size $stranded]} {
    error "ECO: $message, and no pin of it in $::env(ECO_LOG)"
  }
  puts "ECO: [dict size $stranded] nets without an access point lose their wires, route [expr {$attempt + 1}]"
  global_route -start_incremental
  dict for {name net} $stranded {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

save_stage $eco_output.odb
