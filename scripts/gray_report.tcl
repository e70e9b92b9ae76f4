set delay_limit 800.0
set skew_limit 150.0
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set libraries $platform/lib/NLDM
set corners {slow SS fast FF}

proc stop {message} {
  puts "FAIL gray report: $message"
  exit 1
}

foreach name {GRAY_DATABASE GRAY_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set database $::env(GRAY_DATABASE)
set spef [expr {[info exists ::env(GRAY_SPEF)] ? $::env(GRAY_SPEF) : ""}]
set report_file $::env(GRAY_REPORT)
if {![file exists $database]} {
  stop "no database $database"
}
if {$spef ne "" && ![file exists $spef]} {
  stop "no SPEF $spef"
}
suppress_message STA 1111
suppress_message STA 1212

# DATABASE AND LIBRARIES
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}
set block [ord::get_db_block]
set flavors {}
set tree 0
set routed 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict set flavors $flavor 1
  }
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && $spef eq ""} {
  stop "the database is routed, so its SPEF must be given"
}

# Library date stamps as the platform names them
define_corners {*}[dict keys $corners]
foreach {corner process} $corners {
  foreach flavor [dict keys $flavors] {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set file $libraries/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_$stamp
      if {![file exists $file]} {
        stop "no library $file"
      }
      read_liberty -corner $corner $file
    }
  }
}

# CONSTRAINTS
# Clocks and case analysis of func, with the sign-off derates. The pointer paths get a plain
# max and min delay, without -ignore_clock_latency, so each arrival counts from the launch edge
# at the clock port and holds the launch clock's latency.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 2424 [get_ports rx_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set clocking [expr {$tree ? "propagated" : "ideal, since the database has no clock tree"}]

if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    stop "cannot read $spef: $message"
  }
  set parasitics "SPEF [file tail $spef]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (set_wire_rc)"
}

# BUSES
# Synthesis merges the top Gray bit with the top binary bit, so the launch registers are found
# from the first stages, as the SDC does.
if {![llength [get_cells -quiet {*u_eb/wr_gray*}]] || ![llength [get_cells -quiet {*u_eb/rd_gray*}]]} {
  stop "no u_eb/wr_gray or u_eb/rd_gray registers in $database"
}
set buses {}
foreach {side pattern} {write {*u_eb/g_sync*.u_wr_sync/stage1*/D} read {*u_eb/g_sync*.u_rd_sync/stage1*/D}} {
  set stages [get_pins -quiet $pattern]
  if {[llength $stages] != 4} {
    stop "[llength $stages] first stages on the $side pointer, expected 4"
  }
  foreach stage $stages {
    set name [get_full_name $stage]
    if {![regexp {^(.*)u_eb/g_sync\[(\d+)\]} $name -> prefix bit]} {
      stop "cannot read the bit of $name"
    }
    set launch [get_fanin -to $stage -flat -startpoints_only -only_cells]
    if {[llength $launch] != 1} {
      stop "$name has [llength $launch] launch registers"
    }
    set launch_name [get_full_name $launch]
    if {![regexp {u_eb/(wr|rd)_(gray|bin)\[\d\]} $launch_name]} {
      stop "$name is launched by $launch_name, not a pointer register"
    }
    set clock_pin [get_pins $launch_name/CLK]
    set_max_delay $delay_limit -from $clock_pin -to $stage
    set_min_delay 0 -from $clock_pin -to $stage
    dict lappend buses "${prefix}u_eb $side" [list $bit $launch_name $clock_pin $stage]
  }
}

# ARRIVALS
# The launch latency is the propagated arrival less the ideal one, since the data path is the same.
proc measure {buses corner} {
  set figures {}
  dict for {bus bits} $buses {
    foreach entry $bits {
      lassign $entry bit launch_name clock_pin stage
      # Each search frees the paths of the one before, so every figure is read at once.
      set late [find_timing_paths -from $clock_pin -to $stage -path_delay max -corner $corner]
      if {[llength $late] != 1} {
        stop "no timed path from $launch_name to [get_full_name $stage] at $corner"
      }
      set delay [expr {[$late data_arrival_time] * 1e12}]
      set early [find_timing_paths -from $clock_pin -to $stage -path_delay min -corner $corner]
      if {[llength $early] != 1} {
        stop "no timed early path from $launch_name to [get_full_name $stage] at $corner"
      }
      dict set figures $bus $bit [list $delay [expr {[$early data_arrival_time] * 1e12}]]
    }
  }
  return $figures
}

set ideal {}
set propagated {}
foreach {corner process} $corners {
  dict set ideal $corner [measure $buses $corner]
}
if {$tree} {
  set_propagated_clock [all_clocks]
  foreach {corner process} $corners {
    dict set propagated $corner [measure $buses $corner]
  }
} else {
  set propagated $ideal
}

set lines {}
set failures {}
lappend lines "Gray pointer buses of [file tail $database]"
lappend lines "Clocks $clocking, parasitics $parasitics."
lappend lines "Delay is the late arrival at the first stage D pin from the launch edge at the clock port,"
lappend lines "launch latency included. Skew is the spread of the late arrivals over the bus, in which the"
lappend lines "common launch clock path cancels. Early arrivals are listed for hold."
lappend lines ""
lappend lines [format "%-6s %-14s %3s  %-34s %9s %9s %9s" corner bus bit "launch register" "latency" "delay" "early"]
set summary {}
foreach {corner process} $corners {
  dict for {bus bits} $buses {
    set earliest 1e9
    set longest -1e9
    foreach entry [lsort -index 0 -integer $bits] {
      lassign $entry bit launch_name clock_pin stage
      lassign [dict get $propagated $corner $bus $bit] delay early_delay
      set latency [expr {$delay - [lindex [dict get $ideal $corner $bus $bit] 0]}]
      set longest [expr {max($longest, $delay)}]
      set earliest [expr {min($earliest, $delay)}]
      lappend lines [format "%-6s %-14s %3d  %-34s %9.1f %9.1f %9.1f" $corner $bus $bit $launch_name $latency $delay $early_delay]
      if {$delay > $delay_limit} {
        lappend failures [format "%s %s bit %d: delay %.1f ps over %.0f ps" $corner $bus $bit $delay $delay_limit]
      }
    }
    set skew [expr {$longest - $earliest}]
    lappend summary [format "%-6s %-14s %9.1f %9.1f  %s" $corner $bus $longest $skew \
      [expr {$longest <= $delay_limit && $skew <= $skew_limit ? "ok" : "FAIL"}]]
    if {$skew > $skew_limit} {
      lappend failures [format "%s %s: skew %.1f ps over %.0f ps" $corner $bus $skew $skew_limit]
    }
  }
}
lappend lines ""
lappend lines [format "%-6s %-14s %9s %9s  %s" corner bus "max delay" "skew" "limits $delay_limit ps and $skew_limit ps"]
lappend lines {*}$summary
foreach failure $failures {
  lappend lines "FAIL $failure"
}
if {[llength $failures]} {
  lappend lines "gray report failed"
} else {
  lappend lines "gray report passed"
}

# REPORT
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
