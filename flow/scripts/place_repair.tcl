source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max -digits 3

source [file join [file dirname [info script]] rebuffer_chains.tcl]

# SETUP REPAIR
# The tree is not built yet, so only setup is repaired here; hold waits for the tree.
for {set round 1} {$round <= $::env(PLACE_REPAIR_ROUNDS)} {incr round} {
  if {$round > 1} {
    remove_chained_rebuffers "round $round"
    estimate_parasitics -placement
  }
  repair_timing -setup -verbose
  estimate_parasitics -placement
  puts "place_repair: round $round slow WNS [format %.3f [sta::worst_slack -corner slow -max]] ns"
}

# LAST ROUND
# The chains of the last round go too, and the cells are legalized before a repair by sizing
# alone, which leaves the placement nearly as it is.
remove_chained_rebuffers "the last round"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,clone,split" -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "place_repair: last round slow WNS [format %.3f [sta::worst_slack -corner slow -max]] ns"
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
file copy -force $::env(RESULTS_DIR)/3_6_place_repaired.odb $::env(RESULTS_DIR)/3_place.odb
