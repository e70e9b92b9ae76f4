source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 2_floorplan.odb

# SUPPLY CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL RAILS AND STRAPS
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# UPPER STRAPS
# The via arrays that pdngen draws by default between M6 and M7, and between M8 and M9, break the
# deck's cut spacing, so those connections get a cut pitch.
if {$grid_top_layer eq "M9"} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $upper_strap_pitch -offset 2.0

  # M8 carries no signal, so it is filled with straps of both nets at the least wide-metal spacing.
  # A spacing of 1.04 um rather than 1.0 keeps the straps on the 0.08 um track grid.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.04 -pitch 5.28 -offset 2.0

  # BUMP COLUMNS
  # The chip's VDD and VSS bump columns alternate at half the rail pitch, centred on the die. Each
  # column gets three M9 straps of its own net, all under the pad, and there is no M9 between the
  # groups. pdngen silently drops a strap that stands 1.04 um from another of its group, so six
  # straps at 2.64 um come out as these three at 5.28 um.
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set core_west [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  set columns [expr {int(($die_width - $bump_pad) / ($bump_pitch / 2)) + 1}]
  set first_column [expr {($die_width - ($columns - 1) * $bump_pitch / 2) / 2 - $core_west}]
  set first_column [expr {round($first_column / 0.08) * 0.08}]
  foreach {net column} [list VDD $first_column VSS [expr {$first_column + $bump_pitch / 2}]] {
    foreach shift {-6.6 -1.32 3.96} {
      add_pdn_stripe -grid core -layer M9 -nets $net -width 1.6 -pitch $bump_pitch -offset [expr {$column + $shift}]
    }
  }

  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # SRAMS
  # Their supply pins are M4 bars, reached from the core's M5 straps.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram_256x64} \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}

  # LANE PARTITIONS
  # Each partition brings its own grid up to M5 pins, and the top's M6 straps land on them.
  define_pdn_grid -name lane -voltage_domains CORE -macro -cells bf_lane -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid lane -layers {M5 M6}
}

pdngen
save_stage 3_pdn.odb
