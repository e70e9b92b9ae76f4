read_db $::env(GRAY_SOURCE)
set block [ord::get_db_block]

# Bit 0 of the read pointer: its first stage goes to the far corner of the die from its launch register.
# The database keeps the brackets of instance names escaped.
set flop ""
foreach inst [$block getInsts] {
  if {[string match {u_eb/g_sync\[0\].u_rd_sync/stage1*} [string map {"\\" ""} [$inst getName]]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  puts "FAIL no first stage of read pointer bit 0"
  exit 1
}
set stage [$flop getName]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [$flop getLocation] x y
set far_x [expr {$x < ([$die xMax] / 2) ? [$core xMax] - [[$flop getMaster] getWidth] : [$core xMin]}]
set far_y [expr {$y < ([$die yMax] / 2) ? [$core yMax] - [[$flop getMaster] getHeight] : [$core yMin]}]
$flop setLocation $far_x $far_y
puts "moved $stage from ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) to ([ord::dbu_to_microns $far_x], [ord::dbu_to_microns $far_y]) um"

# The gate that drives its D pin goes to a third corner, so the wire crosses the die twice.
set driver ""
foreach iterm [[[$flop findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  puts "FAIL no driver on the D pin of $stage"
  exit 1
}
set driver_y [expr {$far_y == [$core yMin] ? [$core yMax] - [[$driver getMaster] getHeight] : [$core yMin]}]
$driver setLocation $far_x $driver_y
puts "moved [$driver getName] to ([ord::dbu_to_microns $far_x], [ord::dbu_to_microns $driver_y]) um"
write_db $::env(GRAY_BAD)
