source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 5_global_place.odb

# SCAN CHAINS
# One or two chains per clock root, ordered along bands of rows from the south edge. A synchronizer's
# first stage is always followed by its own second stage, so no chain leaves a first stage for
# another register. SDFH has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set roots {}

proc clock_root {net} {
  global roots scan_roots
  set name [$net getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach prefix [dict keys $scan_roots] {
      if {[string match "$prefix*" [$inst getName]]} {
        set root $prefix
      }
    }
    if {$root eq ""} {
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  dict set roots $name $root
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "Scan: no clock root found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $root [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

foreach {root ports} $scan_roots {
  set members [lsearch -all -inline -exact -index 1 $flops $root]

  # Split a root's flops between its chains by x, west to east.
  set members [lsort -real -index 2 $members]
  set count [llength $ports]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [lindex $ports $chain]
    set part [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]

    # Snake through bands of rows, west to east on even bands and back on odd ones.
    set keyed {}
    foreach flop $part {
      lassign $flop inst root x y
      set band [expr {int($y / $scan_band)}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $inst $band $key]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    set firsts {}
    foreach entry $keyed {
      if {[regexp {^(.*)/stage1\$} [[lindex $entry 0] getName] -> prefix]} {
        dict set firsts $prefix ""
      }
    }
    set seconds {}
    foreach entry $keyed {
      set name [[lindex $entry 0] getName]
      if {[regexp {^(.*)/[^/]+$} $name -> prefix] && [dict exists $firsts $prefix]
          && ![string match */stage1\$* $name]} {
        dict set firsts $prefix [lindex $entry 0]
        dict set seconds $name 1
      }
    }
    set ordered {}
    foreach entry $keyed {
      set inst [lindex $entry 0]
      set name [$inst getName]
      if {[dict exists $seconds $name]} continue
      lappend ordered $inst
      if {[regexp {^(.*)/stage1\$} $name -> prefix]} {
        set second [dict get $firsts $prefix]
        if {$second eq ""} {
          error "Scan: $name has no second stage in its chain"
        }
        lappend ordered $second
      }
    }

    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }

    # The RTL ties scan_out low, and synthesis may buffer the tie. Move the port onto the chain's
    # last QN, then remove the tie and its buffers back along the now unloaded net.
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set driver [[lindex [$tied getITerms] 0] getInst]
      set upstream "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set upstream [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
      set tied $upstream
    }
    puts "Scan: chain $port has [llength $ordered] flops"
  }
}

save_stage 5_scan_chains.odb
