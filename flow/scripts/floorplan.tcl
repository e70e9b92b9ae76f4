source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# NETLIST
read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $level
read_constraints

# EXPECTED PLACED AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area * $scan_growth * $repair_growth}]
puts [format "Floorplan: synthesized cells %.1f um2, expected placed %.1f um2, macros %.1f um2" \
  $cell_area $placed_area $macro_area]

# DIE AND CORE
# The level's own script sizes the die from the placed area and sets the pins, macros and regions.
set site_width 0.054
set row_height 0.27
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
suppress_message PPL 70
source $project/flow/$level/floorplan.tcl

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
save_stage 2_floorplan.odb
