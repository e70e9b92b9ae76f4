source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# Run once in each mode: func sizes the core_clk chain, shift the scan_clk chain.
load_stage 7_1_cts.odb {slow fast}
set_dont_use $dont_use
set_wire_rc -clock -layer M5
source $project/flow/$level/balance.tcl

# BALANCE
# Nets that an edit by odb touches keep stale parasitics, so the gap is measured once, on the
# database as loaded, and the whole chain goes in at once.
set block [ord::get_db_block]
propagate_clocks
estimate_parasitics -placement
set gap [balance_gap]
set wanted [expr {[chain_delay] + $gap - $balance_lead}]
lassign [chain_make_up $wanted] count trim
set_chain $count $trim
puts [format "Clock: chain of %.1f ps for %.1f ps wanted, lead %.1f ps" [chain_delay] $wanted \
  [expr {$balance_lead + $wanted - [chain_delay]}]]

global_connect
detailed_placement
check_placement -verbose

save_stage 7_1_cts.odb
