# OUTLINE
# The outline is fixed, because chip integration plans the four partition slots on it. It is the
# one that 58% utilization gave at the RTL freeze. Sized from the synthesized area instead, one
# more row came with the invalid header change, and the die broke its 5,900 um2 goal.
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set rows [expr {round($core_height / $row_height)}]
set expected [expr {100 * $placed_area / ($core_width * $core_height)}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, expected utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $rows $expected]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# PINS
# Pins sit on M5 tracks along the south and north edges and on M4 tracks along the west edge.
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc place_row {names edge start pitch} {
  global die_width die_height
  set position $start
  foreach name $names {
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.24} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M5 -location [list $track $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# South edge: the lane in PHY order, centred
set lane_pins [concat rx_clk rx_valid [bus_bits {rx_header[*]}] [bus_bits {rx_data[*]}]]
set south_start [expr {($die_width - ([llength $lane_pins] - 1) * $south_pin_pitch) / 2}]
place_row $lane_pins south $south_start $south_pin_pitch

# North edge: clock and reset at the centre, deskew and control to the west, weights and samples to the east
set north_west [concat lane_locked [bus_bits {dsk_level[*]}] dsk_head_am dsk_pop dsk_flush lane_reset \
  ctl_valid ctl_marker [bus_bits {ctl_data[*]}]]
set north_east [concat epoch_swap wt_valid [bus_bits {wt_sel[*]}] [bus_bits {wt_data[*]}] \
  tap_valid [bus_bits {tap_sum[*]}]]
set centre [expr {$die_width / 2}]
place_row {core_clk rst_n} north [expr {$centre - $north_pin_pitch}] [expr {2 * $north_pin_pitch}]
place_row [lreverse $north_west] north [expr {$centre - 3 * $north_pin_pitch - ([llength $north_west] - 1) * $north_pin_pitch}] $north_pin_pitch
place_row $north_east north [expr {$centre + 3 * $north_pin_pitch}] $north_pin_pitch

# West edge: test ports, in the north half
set test_pins [concat scan_clk test_mode scan_en [bus_bits {scan_in[*]}] [bus_bits {scan_out[*]}]]
set position [expr {$die_height - 4 * $west_pin_pitch}]
foreach name $test_pins {
  set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.24 0.024} -force_to_die_boundary
  set position [expr {$position - $west_pin_pitch}]
}

# ROW CUTS
set row_halo_x 0
set row_halo_y 0
