# CLOCK BALANCE
# The partitions' registers sit the lane view's internal latency behind their clock pins. A chain
# of buffers between each trunk and u_core_mux brings the top's registers to them: core_clk's
# ahead of the mux in func, scan_clk's ahead of its gate in shift.
set balance_clock [dict get {func core_clk shift scan_clk} $::env(SIGNOFF_MODE)]
set balance_trunk [dict get {func clock_trunk shift scan_trunk} $::env(SIGNOFF_MODE)]
set balance_prefix [dict get {func clock_delay shift scan_delay} $::env(SIGNOFF_MODE)]
set balance_side [dict get {func -3.0 shift 3.0} $::env(SIGNOFF_MODE)]   ;# um from the mux pin's cell

# The lead of the top's registers over the partitions, at the tree stage's estimate, in each mode.
# Partition-to-top hold wants it large and the flat skew at SS wants it small. At the tree stage the
# partition-to-top hold buffers of func and shift were 443 and 0 at leads of -22.6 and 36.6 ps
# (r25), and 160 and 254 at 5.2 and 37.9 ps (a trial on r25's placement): the same paths are
# mended in whichever mode comes first. The flat skew at SS, from r25's flat arrivals with the
# SRAMs one level up, comes to about 91 ps plus the func lead and 54 ps plus the shift lead, against
# the clock plan's 100. Shift setup has 600 ps to spare.
set balance_lead [dict get {func -10.0 shift 32.0} $::env(SIGNOFF_MODE)]   ;# ps

proc lane_latency {pin} {
  global macro_libs
  set file [open [lindex [dict get $macro_libs slow] end]]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set end [string first {pin("} $text [expr {$start + 1}]]
  set section [string range $text $start $end]
  set values {}
  foreach type {min max} {
    set pattern ${type}
    append pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"}
    if {$start < 0 || ![regexp $pattern $section -> value]} {
      error "Clock: no ${type}_clock_tree_path on $pin in the lane view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Mean arrival at the partitions' registers less the top's, at the slow corner. The top's comes
# first, since it brings the timing up to date for the pin queries.
proc balance_gap {} {
  global balance_clock
  set top [mean_clock_arrival $balance_clock slow]
  set total 0.0
  foreach lane {0 1 2 3} {
    set pin [get_pins u_lane$lane/$balance_clock]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [sta::time_sta_ui [dict get $times $balance_clock slow]]}]
  }
  set lanes [expr {$total / 4 + [lane_latency $balance_clock]}]
  puts [format "Clock: %s partitions %.1f ps, top registers %.1f ps, gap %.1f ps" \
    $balance_clock $lanes $top [expr {$lanes - $top}]]
  return [expr {$lanes - $top}]
}

# The chain runs from the trunk's output to the load that the register tree hangs from: the mux,
# its scan gate or a buffer that the tree builder put ahead of them. The H's centre is the other
# load of the trunk.
proc chain_length {} {
  global block balance_prefix
  set length 0
  while {[$block findInst $balance_prefix$length] ne "NULL"} {
    incr length
  }
  return $length
}

proc chain_sink {} {
  global block balance_trunk balance_prefix
  set trunk [$block findInst $balance_trunk]
  set net [[$trunk findITerm Y] getNet]
  set length [chain_length]
  if {$length} {
    set net [[[$block findInst $balance_prefix[expr {$length - 1}]] findITerm Y] getNet]
  }
  set centre [regsub {trunk$} $balance_trunk h_centre]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq $centre} continue
    lappend sinks $iterm
  }
  if {[llength $sinks] != 1} {
    error "Clock: [llength $sinks] loads at the end of the $balance_trunk chain, not one"
  }
  return [lindex $sinks 0]
}

# The chain's delay at SS as its masters make it up: a step for each buffer, less the trim for each
# one of the faster flavour.
proc chain_delay {} {
  global block balance_prefix clock_delay_step clock_trim_buffer clock_trim_step
  set delay 0.0
  for {set index 0} {[set inst [$block findInst $balance_prefix$index]] ne "NULL"} {incr index} {
    set delay [expr {$delay + $clock_delay_step}]
    if {[[$inst getMaster] getName] eq $clock_trim_buffer} {
      set delay [expr {$delay - $clock_trim_step}]
    }
  }
  return $delay
}

# The fewest buffers whose delay reaches the one wanted, and how many of them take the faster
# flavour to come within half a trim step of it: 34 ps steps alone left the lead up to 17 ps off.
proc chain_make_up {wanted} {
  global clock_delay_step clock_trim_step
  if {$wanted <= 0} {
    return {0 0}
  }
  set count [expr {int(ceil($wanted / $clock_delay_step))}]
  set trim [expr {min($count, round(($count * $clock_delay_step - $wanted) / $clock_trim_step))}]
  return [list $count $trim]
}

# Sets the chain to count buffers, adding or taking them at the mux end, makes the last trim of
# them the faster flavour, and returns the nets whose pins changed.
proc set_chain {count trim} {
  global block clock_delay_buffer row_height balance_prefix balance_side
  set db [ord::get_db]
  set sink [chain_sink]
  lassign [[$sink getInst] getLocation] x y
  set length [chain_length]
  set feed [$sink getNet]
  set touched [list $feed]
  $sink disconnect
  while {$length > $count} {
    incr length -1
    set inst [$block findInst $balance_prefix$length]
    set output [[$inst findITerm Y] getNet]
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend touched $feed
  }
  while {$length < $count} {
    set inst [odb::dbInst_create $block [$db findMaster $clock_delay_buffer] $balance_prefix$length]
    $inst setLocation [expr {$x + [ord::microns_to_dbu $balance_side]}] \
      [expr {$y + ($length + 1) * [ord::microns_to_dbu $row_height]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    set feed [odb::dbNet_create $block $balance_prefix${length}_net]
    $feed setSigType CLOCK
    [$inst findITerm Y] connect $feed
    lappend touched $feed
    incr length
  }
  $sink connect $feed
  global clock_trim_buffer
  for {set index 0} {$index < $count} {incr index} {
    set master [expr {$index < $count - $trim ? $clock_delay_buffer : $clock_trim_buffer}]
    [$block findInst $balance_prefix$index] swapMaster [$db findMaster $master]
  }
  puts "Clock: $count buffers in the $balance_prefix chain, $trim of them $clock_trim_buffer"
  return [lsort -unique $touched]
}
