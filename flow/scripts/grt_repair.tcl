# REPAIR AT GLOBAL ROUTE
# P15's worst path ended in an o21ai_1 that drove 153 fF at 2.29 ns of slew, inside the library's
# limit, behind six rebuffer cells that the stage's own repair had strung in front of it. Drivers
# are first sized and buffered for their routed wires with a margin on slew and capacitance, and
# setup is then repaired by sizing, pin swaps, cloning and load splitting, which string no chains.
set block [ord::get_db_block]
estimate_parasitics -global_routing
puts "grt_repair: before repair slow WNS [format %.3f [sta::worst_slack -corner slow -max]] ns"

global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
puts "grt_repair: after design repair slow WNS [format %.3f [sta::worst_slack -corner slow -max]] ns"

# SETUP
# The capture clock mend runs in the ECO only (see the tree stage). On P20 the router's incremental
# update stopped this repair with GRT-0229 (an edge usage of 65535, a count run below zero), so
# setup and hold are repaired on the routes as they stand, and the design is then routed again in
# full, which takes under two minutes.
proc grt_repair_reroute { report } {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}
repair_timing -setup -sequence "unbuffer,sizeup,swap,clone,split" -verbose
detailed_placement
grt_repair_reroute congestion_post_repair_timing.rpt
puts "grt_repair: after setup repair slow WNS [format %.3f [sta::worst_slack -corner slow -max]] ns"

# HOLD
source [file join [file dirname [info script]] hold_mend.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
hold_mend $block
hold_mend $block $::env(INPUT_HOLD_MARGIN) [all_inputs -no_clocks]
# Hold buffers come after the design repair above, and on P17E three of them drove 330 to 362 fF
# against 300 fF at the slow corner: their nets are repaired for slew and capacitance once more.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
detailed_placement
grt_repair_reroute congestion_post_repair_hold.rpt
puts "grt_repair: after hold repair slow WNS [format %.3f [sta::worst_slack -corner slow -max]] ns,\
 fast hold [format %.3f [sta::worst_slack -corner fast -min]] ns"
report_tns -digits 3

source [file join [file dirname [info script]] antenna.tcl]
