# MARGINS
# Sign-off's extraction read a lane input net 7% over the slew limit that this repair had met.
set eco_slew_margin 20

# LONG CLOCK LEAVES
# A leaf net that spans far more than its cluster is split. A second buffer on the same feed takes
# the sinks on the far side of the driver. One leaf of the top spanned 125 um, and its clock edge
# read 74 ps at TT against the limit of 60.
set max_leaf_span [ord::microns_to_dbu 60.0]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {$driver eq "" || ![string match clkbuf_leaf* [[$driver getInst] getName]] || [llength $sinks] < 4} continue
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < $max_leaf_span} continue

  # The half of the sinks farther along the leaf's longer side goes to the new buffer.
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set middle [lindex [lindex $sorted $half] $axis]
  set far [expr {[lindex [list $driver_x $driver_y] $axis] < $middle ? $high : $low}]
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }

  set leaf [$driver getInst]
  set feed [[$leaf findITerm A] getNet]
  # A leaf split in the func ECO can be split again in shift, so the names take a number.
  set suffix 0
  while {[$block findInst [$leaf getName]_split$suffix] ne "NULL" || [$block findNet [$net getName]_split$suffix] ne "NULL"} {
    incr suffix
  }
  set inst [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_split$suffix]
  $inst setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  set split_net [odb::dbNet_create $block [$net getName]_split$suffix]
  $split_net setSigType CLOCK
  [$inst findITerm Y] connect $split_net
  foreach sink $far {
    [lindex $sink 2] disconnect
    [lindex $sink 2] connect $split_net
  }
  dict set changed [$net getName] $net
  dict set changed [$feed getName] $feed
  puts [format "ECO: %s split, spanning %.0f um, %d of %d sinks to the new buffer" [$net getName] \
    [ord::dbu_to_microns $span] [llength $far] [llength $sinks]]
  incr split
}
puts "ECO: $split clock leaves split"

# FULL ROUTE
# In r21 the router left 14 shorts on M2 between new hold-buffer nets and old nets whose wires it
# kept, through 60 passes, and once stopped on a pin that a new neighbour had left without an access
# point (DRT-1231). The top's first detailed route was clean from the same guides, so after the
# repair every signal net is routed again on its guides.
set eco_full_route 1
