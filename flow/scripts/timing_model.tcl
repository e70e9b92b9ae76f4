# MODEL CONSTRAINTS
# The level's SDC in func, less the port drivers, loads and budgets, and less every case analysis,
# which holds test_mode and scan_en (and at the top scan_clk). write_timing_model would count the
# drivers into every arc and so hide hold a level up. It sets the output load aside only after the
# arrivals are found, so set_load stayed in every clock-to-output arc on top of the table's own
# load, 14 ps at FF. It sets the budgets aside too, and the checks below need the ports free of
# them. scan_clk is created beside the functional clocks, so that one model serves both modes: func
# clocks the level on its functional clocks, shift on scan_clk through the same root muxes.
proc read_model_constraints {sdc model_sdc} {
  global platform
  set file [open $sdc]
  set constraints [read $file]
  close $file
  set dropped 0
  foreach pattern {{^set_driving_cell .*$} {^set_load .*$} {^\s*set_(input|output)_delay .*$} {^\s*set_case_analysis .*$}} {
    incr dropped [regsub -all -line $pattern $constraints {} constraints]
  }

  # The SDC propagates only the clocks that exist when it measures the tree, so scan_clk is
  # propagated here. As an ideal clock it left the tree out of every output arc against scan_clk,
  # and the top read hold misses of 200 ps in shift.
  append constraints "\ncreate_clock -name scan_clk -period 10000 \[get_ports scan_clk\]\n"
  append constraints "set_propagated_clock \[get_clocks scan_clk\]\n"
  set file [open $model_sdc w]
  puts $file $constraints
  close $file
  puts "Views: $dropped lines dropped from the SDC"

  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $model_sdc
  uplevel #0 [list source $platform/setRC.tcl]
  return $constraints
}

# The SDC's own derates, which must be exactly as many as the caller counts in it
proc model_derates {constraints count} {
  set derates [regexp -all -inline -line {^set_timing_derate .*$} $constraints]
  if {[llength $derates] != $count} {
    error "views: [llength $derates] derates in the SDC, not $count"
  }
  return $derates
}

# CLOCK SLEW AT THE PINS
# Without it the clock ports are ideal and every arc is early by the slew's share, 2 ps at FF.
proc set_clock_slews {slews} {
  dict for {clock slew} $slews {
    set_input_transition $slew [get_ports $clock]
  }
  report_clock_latency -digits 1
}

# TIMING GROUPS
# Every timing group of the model: pin, related pin, type, first and last line.
proc model_groups {lines} {
  set groups {}
  set pin ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set first $index
      set depth 0
      set related ""
      set type ""
      for {} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        regexp {related_pin : "([^"]+)"} $line -> related
        regexp {timing_type : (\w+)} $line -> type
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} break
      }
      lappend groups [list $pin $related $type $first $index]
    }
  }
  return $groups
}

# ARC ORDER
# write_timing_model lists a pin's arcs against its clocks in the order of the clock edges' addresses
# in memory, so a change anywhere earlier in the session can reorder them and rewrite a view that
# times the same. Each run of such arcs is put in order of clock and then edge, rising first, which
# is the order of a session that gets the clocks' memory in turn.
proc sort_clock_arcs {lines clocks} {
  set runs {}
  set run {}
  foreach group [model_groups $lines] {
    lassign $group pin related type first last
    if {$related ni $clocks || ![regexp {(rising|falling)} $type -> edge]} {
      lappend runs $run
      set run {}
      continue
    }
    if {[llength $run]} {
      lassign [lindex $run end] run_pin - - - run_last
      if {$pin ne $run_pin || $first != $run_last + 1} {
        lappend runs $run
        set run {}
      }
    }
    lappend run [list {*}$group [expr {$edge eq "falling"}]]
  }
  lappend runs $run

  foreach run $runs {
    if {[llength $run] < 2} continue
    set block {}
    foreach group [lsort -index 1 [lsort -integer -index 5 $run]] {
      lappend block {*}[lrange $lines [lindex $group 3] [lindex $group 4]]
    }
    set lines [lreplace $lines [lindex $run 0 3] [lindex $run end 4] {*}$block]
  }
  return $lines
}

# The margin that write_timing_model gives a check: the data from the port at 0, against the clock
# at its own port, in ps for a rise or a fall at the port. A port that also gates a clock has a path
# end in a group of its own, and the larger margin counts, as in the model.
proc check_margin {port clock type transition} {
  regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge
  set edge [dict get {rising rise falling fall} $clock_edge]
  set query [list -${transition}_from [get_ports $port] -${edge}_to [get_clocks $clock] \
    -path_delay [dict get {setup max hold min} $check] -endpoint_path_count 1]
  set ends [find_timing_paths {*}$query -group_path_count 1]

  # The margin of a set_max_delay bound does not follow its slack, so the least slack need not
  # give the largest margin. The model takes the largest over every end, so then every end is asked
  # for. On the least slack alone, the top's rst_n read 172 ps short of the model at SS.
  foreach end $ends {
    if {[$end is_path_delay]} {
      set ends [find_timing_paths {*}$query -group_path_count 100000]
      break
    }
  }
  if {![llength $ends]} {
    error "views: no $check path from $port ($transition) to $clock"
  }

  # The arrival is the path's own, as in the model. A hold check on the falling edge takes the data
  # of the next rising edge, and the end's arrival holds that period too, which left the top's
  # test_mode 118 ps short of the model at SS.
  set margins {}
  foreach end $ends {
    set arrival [[$end path] arrival]
    set latency [$end target_clk_delay]
    set margin [$end margin]
    if {$check eq "setup"} {
      lappend margins [expr {($arrival - $latency + $margin) * 1e12}]
    } else {
      lappend margins [expr {($latency + $margin - $arrival) * 1e12}]
    }
  }
  return [tcl::mathfunc::max {*}$margins]
}

proc check_margins {groups} {
  set found {}
  foreach group $groups {
    lassign $group port clock type first last
    if {![regexp {^(setup|hold)_} $type]} continue
    set_input_delay 0 -clock $clock [get_ports $port]
    set values {}
    foreach transition {rise fall} {
      dict set values $transition [check_margin $port $clock $type $transition]
    }
    unset_input_delay -clock $clock [get_ports $port]
    dict set found $first $values
  }
  return $found
}

# The values of a scalar constraint or a delay table in a group
proc table_values {lines first last table} {
  for {set index $first} {$index <= $last} {incr index} {
    if {[regexp "^\\s*${table}\\(" [lindex $lines $index]]} {
      for {} {$index <= $last} {incr index} {
        if {[regexp {values\("([^"]+)"\)} [lindex $lines $index] -> values]} {
          return [list $index [split [string map {" " ""} $values] ,]]
        }
      }
    }
  }
  error "views: no $table values in lines $first to $last"
}

# ARRIVALS AT THE OUTPUTS
# The earliest and the latest for a rise of each clock at its port, in ps
proc output_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach side {min max} {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ } [$path tag] -> clock]} continue
          set time [expr {[$path arrival] * 1e12}]
          set key [list $name $clock $transition $side]
          if {![dict exists $arrivals $key] || [tcl::mathfunc::$side $time [dict get $arrivals $key]] == $time} {
            dict set arrivals $key $time
          }
        }
        $paths finish
      }
    }
  }
  return $arrivals
}

# ABSTRACT
# write_abstract_lef blocks only the occupied area and leaves strips along the outline open, so
# abstract_obs.py blocks the whole outline again on every routing layer, the pins excepted.
proc cover_abstract {lef} {
  global project platform
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  puts [exec $python $project/flow/scripts/abstract_obs.py \
    --tech $platform/lef/asap7_tech_1x_201209.lef $lef 2>@ stderr]
}

# SUPPLY PINS
# The rails' voltages in the corner's cell libraries, which must all agree
proc supply_voltages {corner} {
  set voltages {}
  foreach path [cell_libraries $corner] {
    set file [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $file
    }
    while {[gets $file line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
      if {![regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-+0-9.eE]+)\s*\)} $line -> rail voltage]} continue
      if {[dict exists $voltages $rail] && [dict get $voltages $rail] != $voltage} {
        error "views: $rail is at [dict get $voltages $rail] V and at $voltage V in [file tail $path]"
      }
      dict set voltages $rail $voltage
    }
    close $file
  }
  foreach rail {VDD VSS} {
    if {![dict exists $voltages $rail]} {
      error "views: no voltage_map of $rail in the $corner cell libraries"
    }
  }
  return $voltages
}

# write_timing_model lists the level's supply ports as plain pins. Each becomes a pg_pin at the
# voltage of the cell libraries' VDD or VSS, and every signal pin is related to them when the
# level has one of each.
proc declare_supply_pins {lines voltages} {
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type eq "POWER"} {
      dict set supplies [$bterm getName] {primary_power VDD}
    } elseif {$type eq "GROUND"} {
      dict set supplies [$bterm getName] {primary_ground VSS}
    }
  }
  set powers [dict keys [dict filter $supplies value {primary_power *}]]
  set grounds [dict keys [dict filter $supplies value {primary_ground *}]]
  if {![llength $powers] || ![llength $grounds]} {
    error "views: the level needs a power and a ground port, and has [dict keys $supplies]"
  }

  set model_voltage [lsearch -inline -regexp $lines {^\s*nom_voltage\s*:}]
  if {![regexp {:\s*([-+0-9.eE]+)} $model_voltage -> nominal] || $nominal != [dict get $voltages VDD]} {
    error "views: the model's nom_voltage is not the cell libraries' VDD of [dict get $voltages VDD] V"
  }

  set result {}
  set found {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent name]} {
      lappend result $line
      if {[regexp {^\s*voltage_unit\s*:} $line]} {
        foreach supply [concat $powers $grounds] {
          lappend result "  voltage_map ($supply, [dict get $voltages [lindex [dict get $supplies $supply] 1]]);"
        }
        lappend found voltage_map
      }
      continue
    }
    if {![dict exists $supplies $name]} {
      lappend result $line
      if {[llength $powers] == 1 && [llength $grounds] == 1} {
        lappend result "$indent  related_power_pin : \"$powers\";" "$indent  related_ground_pin : \"$grounds\";"
      }
      continue
    }

    # The plain pin's whole group gives way to a pg_pin
    set depth 0
    for {} {$index < [llength $lines]} {incr index} {
      set text [lindex $lines $index]
      incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
      if {$depth == 0} break
    }
    lappend result "${indent}pg_pin(\"$name\") \{" "$indent  pg_type : [lindex [dict get $supplies $name] 0];" \
      "$indent  voltage_name : \"$name\";" "$indent\}"
    lappend found $name
  }
  foreach name [concat voltage_map [dict keys $supplies]] {
    if {$name ni $found} {
      error "views: no [expr {$name eq "voltage_map" ? "voltage_unit line" : "pin $name"}] in the model"
    }
  }
  return $result
}

# TIMING VIEW
# write_timing_model sets the derates aside and keeps only the latest arrival at each output, so its
# arcs are the level's own delays, late and without on-chip variation. The level above derates the
# clock-to-output arcs itself, so those stay as written, and each gets an early twin with the
# earliest arrival, which it takes for hold. It derates no setup or hold arc, so those are found
# again with the level's own derates. The clock ports are those with a slew of their own.
proc write_timing_view {model view library cell derates clocks corner} {
  write_timing_model -library_name $library -cell_name $cell $model
  set file [open $model]
  set lines [sort_clock_arcs [split [read $file] \n] $clocks]
  close $file
  set groups [model_groups $lines]
  if {![llength $groups]} {
    error "views: no timing group in $model"
  }

  # Checks at the inputs, found first without derates and with ideal inputs, which must give back
  # the model's own values
  unset_timing_derate
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend data_inputs $port
    }
  }
  set_input_transition 0 $data_inputs
  set plain [check_margins $groups]
  set worst_error 0.0
  dict for {first values} $plain {
    set last [lindex [lsearch -exact -inline -index 3 $groups $first] 4]
    foreach transition {rise fall} {
      lassign [table_values $lines $first $last ${transition}_constraint] at written
      set error [expr {abs([dict get $values $transition] - [lindex $written 0])}]
      set worst_error [expr {max($worst_error, $error)}]
    }
  }
  if {$worst_error > 0.01} {
    error "views: the checks found without derates differ from the model's by up to $worst_error ps"
  }

  set arrivals [output_arrivals]

  # Then with the derates, at each slew of the table that the level above reads with the slew at
  # its pin. A scalar check took an ideal input, and the top's broadcast nets reach the partitions
  # at up to 320 ps at SS, which left setup at the inputs 60 ps kinder than flat. The derates run
  # at the top level, where the SDC left the objects they name.
  foreach derate $derates {
    uplevel #0 $derate
  }
  set constraint_slews {0 20 50 100 200 400}
  set derated {}
  foreach slew $constraint_slews {
    set_input_transition $slew $data_inputs
    dict set derated $slew [check_margins $groups]
  }

  # Each check becomes a table over the slew at its pin. Each clock-to-output arc is followed by its
  # early twin, the written table less the spread between the latest and the earliest arrival. The
  # twin carries an sdf_cond of its own, which nothing evaluates, because OpenSTA gives two arcs of
  # the same pins, type and condition the first one's tables, and the level above would read the
  # late arc for hold as before.
  set index [join [lmap slew $constraint_slews {format %.5f $slew}] ", "]
  set view_lines {}
  set previous 0
  set widened 0.0
  set spread 0.0
  set twins 0
  foreach group $groups {
    lassign $group port clock type first last
    lappend view_lines {*}[lrange $lines $previous [expr {$first - 1}]]
    set previous [expr {$last + 1}]
    set text [join [lrange $lines $first $last] \n]
    if {[dict exists $plain $first]} {
      foreach transition {rise fall} {
        set values [lmap slew $constraint_slews {dict get $derated $slew $first $transition}]
        lassign [table_values $lines $first $last ${transition}_constraint] at written
        set widened [expr {max($widened, [lindex $values 0] - [lindex $written 0])}]
        set table "${transition}_constraint(constraint_slew) \{\n          index_1(\"$index\");\n          values(\"[join [lmap value $values {format %.5f $value}] ", "]\");"
        set scalar [format {%s_constraint\(scalar\) \{\s*values\("[^"]+"\);} $transition]
        if {![regsub $scalar $text $table text]} {
          error "views: no scalar ${transition}_constraint for $port against $clock"
        }
      }
      lappend view_lines {*}[split $text \n]
    } elseif {$type eq "rising_edge"} {
      lappend view_lines {*}[split $text \n]
      set twin [lrange $lines $first $last]
      foreach transition {rise fall} {
        foreach side {min max} {
          if {![dict exists $arrivals [list $port $clock $transition $side]]} {
            error "views: no $side arrival at $port ($transition) from $clock"
          }
        }
        set early [expr {[dict get $arrivals [list $port $clock $transition max]] - \
          [dict get $arrivals [list $port $clock $transition min]]}]
        set spread [expr {max($spread, $early)}]
        lassign [table_values $lines $first $last cell_$transition] at written
        set shifted [join [lmap value $written {format %.5f [expr {$value - $early}]}] ,]
        set offset [expr {$at - $first}]
        lset twin $offset [regsub {values\("[^"]+"\)} [lindex $twin $offset] "values(\"$shifted\")"]
      }
      set typed [lsearch -regexp $twin {timing_type : rising_edge}]
      set twin [linsert $twin [expr {$typed + 1}] "        sdf_cond : \"early\";"]
      lappend view_lines {*}$twin
      incr twins
    } else {
      lappend view_lines {*}[split $text \n]
    }
  }
  lappend view_lines {*}[lrange $lines $previous end]
  set templates [lsearch -regexp $view_lines {^\s*lu_table_template\(}]
  if {$templates < 0} {
    error "views: no table template in $model"
  }
  set view_lines [linsert $view_lines $templates "  lu_table_template(constraint_slew) \{" \
    "    variable_1 : constrained_pin_transition;" "    index_1(\"$index\");" "  \}"]
  set view_lines [declare_supply_pins $view_lines [supply_voltages $corner]]
  set file [open $view w]
  puts -nonewline $file [join $view_lines \n]
  close $file
  puts [format "Views: %d checks derated, widened by up to %.1f ps at an ideal input; %d early arcs, up to %.1f ps ahead" \
    [dict size $plain] $widened $twins $spread]
}
