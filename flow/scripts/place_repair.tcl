source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max -digits 3

# SETUP REPAIR
# The tree is not built yet, so only setup is repaired here; hold waits for the tree.
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
file copy -force $::env(RESULTS_DIR)/3_6_place_repaired.odb $::env(RESULTS_DIR)/3_place.odb
