# OUTLINE
# Four partitions in a row on the south strip, an east column beside lane 3, and the top band
# across the die north of them. The band holds the top's expected placed area at the target
# utilization and is never shallower than the station SRAMs with their halos.
set db [ord::get_db]
set block [ord::get_db_block]
set lane_master [$db findMaster bf_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lane_pitch [snap [expr {$lane_width + $channel}] 0.432]
set lanes_west $core_margin
set lanes_east [expr {$lanes_west + 3 * $lane_pitch + $lane_width}]
set die_width [snap [expr {$lanes_east + $east_column + $core_margin}] 0.432]
set core_width [expr {$die_width - 2 * $core_margin}]

set sram_area 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "bf_lane"} continue
  set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $sram_halo}]
  set height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $sram_halo}]
  set sram_area [expr {$sram_area + $width * $height}]
  set sram_height [expr {max($sram_height, $height)}]
}
set band_height [expr {($placed_area / $utilization + $sram_area) / $core_width}]
set band_height [snap [expr {max($band_height, $sram_height + 2.0)}] $row_height]
set band_south [expr {$strip_height + $lane_height}]
set die_height [snap [expr {$band_south + $band_height + $core_margin}] $row_height]
puts [format "Floorplan: lane %.3f x %.3f um at a pitch of %.3f um, top band %.3f um deep" \
  $lane_width $lane_height $lane_pitch $band_height]
puts [format "Floorplan: die %.3f x %.3f um, SRAMs with halos %.1f um2" $die_width $die_height $sram_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $south_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# LANE PARTITIONS
# All R0, lane 0 at the west end, on the 0.432 um grid that is common to the sites and the M5 tracks.
for {set lane 0} {$lane < 4} {incr lane} {
  set x [expr {$lanes_west + $lane * $lane_pitch}]
  place_macro -macro_name u_lane$lane -location [list $x $strip_height] -orientation R0 -exact
}

# SRAMS
# Pins are on the left edge (M4), so each SRAM stands R0 with that edge toward its logic: the
# coefficient SRAM at the centre of the band, facing the tracker, and the station SRAMs at the
# east end, facing the adder trees.
set band_middle [expr {$band_south + $band_height / 2}]
proc place_sram {inst x} {
  global band_middle
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {round(($band_middle - $height / 2) / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

set coefficient {}
set stations {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "fakeram7_128x64"} {
    lappend coefficient $inst
  } elseif {$name eq "fakeram_256x64"} {
    lappend stations [list [$inst getName] $inst]
  }
}
place_sram [lindex $coefficient 0] [snap [expr {$die_width / 2}] 0.432]

set station_width [ord::dbu_to_microns [[$db findMaster fakeram_256x64] getWidth]]
set x [expr {$die_width - $core_margin - $sram_halo - $station_width}]
foreach station [lreverse [lsort -index 0 $stations]] {
  place_sram [lindex $station 1] [expr {floor($x / 0.432) * 0.432}]
  set x [expr {$x - $station_width - 4 * $sram_halo}]
}

# KEEP-OUTS
# Hard placement blockages make the macro halos. The partitions keep none on their south side,
# so the strip rows under them stay free for the lane port buffers.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq "bf_lane"} {
    set halo [ord::microns_to_dbu $lane_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } else {
    set halo [ord::microns_to_dbu $sram_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# PINS
# Each lane's pins stand straight below the partition's own, in the PHY order, so the port
# buffers in the strip sit on straight wires.
proc place_south {name x} {
  set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.24} -force_to_die_boundary
}

for {set lane 0} {$lane < 4} {incr lane} {
  set lane_x [expr {$lanes_west + $lane * $lane_pitch}]
  foreach mterm [$lane_master getMTerms] {
    set name [$mterm getName]
    if {![regexp {^rx_(clk|valid|header|data)(\[\d+\])?$} $name -> field index]} continue
    set box [$mterm getBBox]
    set x [expr {$lane_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_south "rx_$field$lane$index" $x
  }
}

# Clock and reset in the channel between lanes 1 and 2
set channel_middle [expr {$lanes_west + $lane_pitch + $lane_width + ($lane_pitch - $lane_width) / 2}]
place_south core_clk [expr {$channel_middle - 0.48}]
place_south rst_n [expr {$channel_middle + 0.48}]

# Beam output at the east end
set beam_pins [list beam_valid beam_epoch]
set bits {}
foreach port [get_ports {beam_data[*]}] {
  regexp {\[(\d+)\]$} [get_full_name $port] -> index
  lappend bits $index
}
foreach index [lsort -integer $bits] {
  lappend beam_pins "beam_data\[$index\]"
}
set x [expr {$lanes_east + $lane_halo + 2.0}]
foreach name $beam_pins {
  place_south $name $x
  set x [expr {$x + $beam_pin_pitch}]
}

# Test ports on the west edge, in the top band
set test_pins [list scan_clk test_mode scan_en]
foreach direction {in out} {
  for {set index 0} {$index < 10} {incr index} {
    lappend test_pins "scan_${direction}\[$index\]"
  }
}
set y [expr {$band_south + 4 * $west_pin_pitch}]
foreach name $test_pins {
  set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.24 0.024} -force_to_die_boundary
  set y [expr {$y + $west_pin_pitch}]
}

# ROW CUTS
# The SRAMs take their whole halo out of the rows, the partitions only a narrow one, so that the
# strip rows under them remain. cut_rows treats every placed macro alike, so the partitions sit
# out the first pass.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bf_lane"} {
    lappend lanes $inst
  }
}
foreach lane $lanes {
  $lane setPlacementStatus NONE
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $row_min_width
foreach lane $lanes {
  $lane setPlacementStatus FIRM
}
cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo -row_min_width $row_min_width

# The M5 straps stop short of the partitions' halo, so the first row above the partitions has no
# via to its VDD rail, and the first IR run read 5.5% of drop there. That row is taken out.
set lane_top [[[lindex $lanes 0] getBBox] yMax]
set first_row_top [expr {$lane_top + [ord::microns_to_dbu [expr {$lane_halo + $row_height}]]}]
foreach row [$block getRows] {
  set row_bottom [[$row getBBox] yMin]
  if {$row_bottom > $lane_top && $row_bottom < $first_row_top} {
    odb::dbRow_destroy $row
  }
}
set row_halo_x 0
set row_halo_y 0
