# MARGINS
# Sign-off's extraction read a lane input net 7% over the slew limit that this repair had met.
# Flat timing read the hold of lane outputs into the top's registers up to 20 ps worse than the
# lane views do (shift, FF), so the top repairs hold to a wider margin than the lane.
set eco_slew_margin 20
set eco_hold_margin 25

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

# ROUTER RETRY
# The router can stop on a pin of an untouched net that lost its access point to a new hold buffer
# beside it (DRT-1231, u_parser/shadow_map[32] in r21). The stage's own retry reads the pins from
# the log, which is not yet written out at that point, so here the router's messages are captured
# instead. The nets of such pins lose their wires as well, and the route runs again.
rename detailed_route eco_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {eco_detailed_route {*}$args} message]
    set messages [utl::teeStringEnd]

    # Shorts that the router leaves between a new net and an old one are routed again with
    # both nets free.
    if {!$failed} {
      set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
      set stranded [dict create]
      set file [open $report]
      foreach {line names} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $file]] {
        foreach {token name} [regexp -all -inline {net:(\S+)} $names] {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set stranded $name $net
          }
        }
      }
      close $file
      if {![dict size $stranded]} {
        return
      }
      if {$attempt == 3} {
        puts "ECO: [dict size $stranded] nets are left in routing violations"
        return
      }
      puts "ECO: [dict size $stranded] nets in routing violations lose their wires, route [expr {$attempt + 1}]"
    } elseif {$attempt == 3 || ![string match *DRT-1231* $message]} {
      error $message
    } else {
      set stranded [dict create]
      foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
          error "ECO: no instance for the pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        dict set stranded [$net getName] $net
      }
      if {![dict size $stranded]} {
        error "ECO: $message, and no pin of it among the router's messages"
      }
      puts "ECO: [dict size $stranded] nets without an access point lose their wires, route [expr {$attempt + 1}]"
    }

    global_route -start_incremental
    dict for {name net} $stranded {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
}
