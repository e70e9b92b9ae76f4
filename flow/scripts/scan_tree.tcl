# SCAN CHAINS ALONG A CLOCK TREE
# A chain is stitched leaf by leaf, so that nearly every hop shares its leaf buffer and keeps the
# reconvergence credit below it. The tree is walked depth first through the instances whose name
# or master matches one of the patterns in follow.

proc tree_leaves {net {follow {clkbuf*}}} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![tree_branch $inst $follow]} continue
    set output [tree_output $inst]
    if {$output eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend children [list $output $x $y]
  }
  set order [list $net]
  foreach child [lsort -integer -index 1 [lsort -integer -index 2 $children]] {
    lappend order {*}[tree_leaves [lindex $child 0] $follow]
  }
  return $order
}

proc tree_branch {inst follow} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach pattern $follow {
    if {[string match $pattern $name] || [string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The net at the head of the tree that clocks a register
proc tree_root {inst {follow {clkbuf*}}} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_branch [$driver getInst] $follow]} {
      return $net
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    set net [$input getNet]
  }
}

# The chain's own net behind a port and its buffer
proc chain_input {port} {
  global block
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "Scan: no chain found behind scan_in\[$port\]"
    }
    set net $next
  }
}

proc chain_output {port} {
  global block
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "Scan: scan_out\[$port\] has no output buffer"
  }
  return [[$driver getInst] findITerm A]
}

# The scan flops in chain order from scan_in
proc chain_flops {port} {
  set flops {}
  set net [chain_input $port]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Each synchronizer's first stage maps to its second, and the second to nothing, so that the
# pair is stitched where the first stage falls in the order.
proc synchronizer_pairs {} {
  global block
  set stages {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp {^(.*)/([^/]+)$} [$inst getName] -> prefix stage]} {
      dict lappend stages $prefix $inst
    }
  }
  set second_stages {}
  dict for {prefix members} $stages {
    set first [lsearch -inline -glob [lmap inst $members {$inst getName}] "*/stage1\$*"]
    if {$first eq ""} continue
    if {[llength $members] != 2} {
      error "Scan: $first has [expr {[llength $members] - 1}] other stages"
    }
    foreach inst $members {
      if {[$inst getName] ne $first} {
        dict set second_stages $first $inst
        dict set second_stages [$inst getName] ""
      }
    }
  }
  return $second_stages
}

# Mean late arrival at the registers of each leaf net, from the tree as placed
proc leaf_arrivals {leaves} {
  propagate_clocks
  estimate_parasitics -placement
  set arrivals {}
  foreach leaf $leaves {
    set total 0.0
    set count 0
    foreach iterm [$leaf getITerms] {
      if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
    dict set arrivals $leaf [expr {$count ? $total / $count : 0.0}]
  }
  return $arrivals
}

# Flops on each leaf run west to east and east to west on alternate leaves. With an arrival bin
# (ps), the leaves go from the latest bin to the earliest, each bin swept along x, so that a hop
# between leaves runs from a later clock to an earlier one or stays within one bin.
proc tree_flops {root second_stages {follow {clkbuf*}} {bin 0}} {
  set leaves {}
  foreach net [tree_leaves $root $follow] {
    set flops {}
    set sum_x 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x]
        incr sum_x $x
      }
    }
    if {[llength $flops]} {
      lappend leaves [list $net $flops [expr {$sum_x / [llength $flops]}]]
    }
  }

  set sweeps [list $leaves]
  if {$bin > 0} {
    set arrivals [leaf_arrivals [lmap leaf $leaves {lindex $leaf 0}]]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set bins {}
    foreach leaf $leaves {
      dict lappend bins [expr {int(($latest - [dict get $arrivals [lindex $leaf 0]]) / $bin)}] $leaf
    }
    set sweeps {}
    set direction increasing
    foreach index [lsort -integer [dict keys $bins]] {
      lappend sweeps [lsort -integer -$direction -index 2 [dict get $bins $index]]
      set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
    puts [format "Scan: %d leaves in %d arrival bins of %.0f ps" [llength $leaves] [llength $sweeps] $bin]
  }

  set ordered {}
  set direction 1
  foreach sweep $sweeps {
    foreach leaf $sweep {
      set flops [lmap flop [lindex $leaf 1] {list [lindex $flop 0] [expr {$direction * [lindex $flop 1]}]}]
      foreach flop [lsort -integer -index 1 $flops] {
        set inst [lindex $flop 0]
        set second ""
        if {[dict exists $second_stages [$inst getName]]} {
          set second [dict get $second_stages [$inst getName]]
          if {$second eq ""} continue
        }
        lappend ordered $inst {*}$second
      }
      if {$bin <= 0} {
        set direction [expr {-$direction}]
      }
    }
    if {$bin > 0} {
      set direction [expr {-$direction}]
    }
  }
  return $ordered
}

proc stitch_chain {input output flops} {
  set previous $input
  foreach inst $flops {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $output disconnect
  $output connect $previous
}
