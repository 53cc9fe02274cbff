foreach library $::env(VIEWS_LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# CONSTRAINTS
# Functional mode with the built tree, as sign-off reads it. The board's drivers stay out of the
# model: write_timing_model would count each input's driving cell into every arc from that input.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_board
proc set_driving_cell {args} {}
source $::env(VIEWS_SDC)
rename set_driving_cell {}
rename set_driving_cell_board set_driving_cell

# PARASITICS
# Without sign-off's SPEF, as on a database before routing, the wires are estimated from placement.
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "views_liberty: no SPEF, wires estimated from placement"
}

# MODEL
write_timing_model -library_name aubisque_$::env(VIEWS_CORNER) -cell_name aubisque $::env(VIEWS_LIBERTY)
