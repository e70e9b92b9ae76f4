# PINS OF A LEF ABSTRACT AGAINST A LIBERTY VIEW
# Run by tclsh with the LEF, then one or more Liberty files of the same cell. Every signal pin
# must be in both, with the same direction. Each supply pin of the LEF must be a pg_pin of the
# matching type in every Liberty file, with a voltage that the library maps.
lassign $argv lef
set libs [lrange $argv 1 end]
if {$lef eq "" || ![llength $libs]} {
  puts "usage: tclsh handoff_pins.tcl LEF LIB..."
  exit 2
}

proc slurp {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# LEF
set lef_pins {}
set pin ""
foreach line [split [slurp $lef] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    dict set lef_pins $pin {direction "" use signal}
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
    dict set lef_pins $pin direction [string tolower $direction]
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
    dict set lef_pins $pin use [string tolower $use]
  } elseif {$pin ne "" && [regexp "^\\s*END\\s+[regsub -all {[][\\]} $pin {\\\0}]\\s*$" $line]} {
    set pin ""
  }
}
if {![dict size $lef_pins]} {
  puts "FAIL $lef has no pin"
  exit 1
}

# LIBERTY
# A bus gives its direction to the bit pins inside it, unless a bit states its own.
proc liberty_pins {path} {
  set pins {}
  set depth 0
  set bus_depth -1
  set bus_direction ""
  set pin ""
  set pin_depth -1
  foreach line [split [slurp $path] \n] {
    if {[regexp {^\s*bus\s*\(\s*"?([^")]+)"?\s*\)} $line]} {
      set bus_depth $depth
      set bus_direction ""
    } elseif {[regexp {^\s*(pin|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
      set pin $name
      set pin_depth $depth
      dict set pins $pin [expr {$kind eq "pg_pin" ? "supply" : $bus_direction}]
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      if {$pin ne ""} {
        dict set pins $pin $direction
      } elseif {$bus_depth >= 0} {
        set bus_direction $direction
      }
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
    if {$bus_depth >= 0 && $depth <= $bus_depth} {
      set bus_depth -1
    }
  }
  return $pins
}

# SUPPLIES
# The pg_pins with their type and voltage name, and the library's voltage map
proc liberty_supplies {path} {
  set supplies {}
  set voltages {}
  set pin ""
  foreach line [split [slurp $path] \n] {
    if {[regexp {^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-+0-9.eE]+)\s*\)} $line -> name voltage]} {
      dict set voltages $name $voltage
    } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      dict set supplies $pin {pg_type "" voltage_name ""}
    } elseif {[regexp {^\s*pin\s*\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*(pg_type|voltage_name)\s*:\s*"?(\w+)"?} $line -> field value]} {
      dict set supplies $pin $field $value
    }
  }
  return [list $supplies $voltages]
}

proc check_supplies {lef_pins lib} {
  lassign [liberty_supplies $lib] supplies voltages
  set failures 0
  foreach {use type} {power primary_power ground primary_ground} {
    set names [dict keys [dict filter $lef_pins script {name fields} {expr {[dict get $fields use] eq $use}}]]
    if {![llength $names]} {
      puts "FAIL the LEF has no $use pin to check [file tail $lib] against"
      incr failures
    }
    foreach name $names {
      if {![dict exists $supplies $name]} {
        puts "FAIL $name is no pg_pin in [file tail $lib]"
        incr failures
        continue
      }
      set pg_type [dict get $supplies $name pg_type]
      set voltage_name [dict get $supplies $name voltage_name]
      if {$pg_type ne $type} {
        puts "FAIL $name has pg_type \"$pg_type\" in [file tail $lib], not $type"
        incr failures
      }
      if {![dict exists $voltages $voltage_name]} {
        puts "FAIL $name has voltage_name \"$voltage_name\" in [file tail $lib], which has no voltage_map of it"
        incr failures
      } else {
        puts "[file tail $lib]: $name $pg_type at [dict get $voltages $voltage_name] V"
      }
    }
  }
  return $failures
}

# COMPARISON
set failures 0
foreach lib $libs {
  set lib_pins [liberty_pins $lib]
  if {![dict size $lib_pins]} {
    puts "FAIL $lib has no pin"
    incr failures
    continue
  }
  dict for {name fields} $lef_pins {
    set direction [dict get $fields direction]
    set supply [expr {[dict get $fields use] in {power ground}}]
    if {![dict exists $lib_pins $name]} {
      puts "FAIL $name ($direction) is in the LEF and not in [file tail $lib]"
      incr failures
    } elseif {!$supply && [dict get $lib_pins $name] ne $direction} {
      puts "FAIL $name is $direction in the LEF and [dict get $lib_pins $name] in [file tail $lib]"
      incr failures
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
      puts "FAIL $name ($direction) is in [file tail $lib] and not in the LEF"
      incr failures
    }
  }
  incr failures [check_supplies $lef_pins $lib]
  puts "[file tail $lib]: [dict size $lib_pins] pins against [dict size $lef_pins] in [file tail $lef]"
}
if {$failures} {
  puts "FAIL $failures pin differences"
  exit 1
}
puts "PASS pins agree"
exit 0
