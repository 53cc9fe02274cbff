source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
# The flow's settings, with the hierarchy kept. Elaboration gives every instance a module of its
# own (type$path), so each instance is mapped, and counted, alone.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLIP-FLOPS AND LATCHES
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LIBRARY MAPPING
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
check -assert -mapped

# COUNTS
# Logic cells are the kit's cells less buffers and tie cells, as the flow and sign-off count them.
# Each instance counts toward the nearest unit above it, itself included.
proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  if {![regexp {(\d+) objects} $text -> number]} {
    error "views_unit_cells: cannot read the count in '$text'"
  }
  return $number
}
set units {
  spi_slave reg_file seg_receiver async_fifo seg_writer time_base head fb_receiver state_estimator
  path_stepper mul_24x16 crossing_solver divider pulse_scheduler
}
set top_unit aubisque

set instances [dict create]
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  set module [string trim $module]
  if {$module eq $::env(DESIGN_NAME)} {
    set path $module
    set type $module
  } elseif {[regexp {^([^$]+)\$(.+)$} $module -> type path]} {
  } else {
    continue
  }
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $module]
  set cells [count [list $pattern/t:sg13g2_* $pattern/t:sg13g2_buf_* %d $pattern/t:sg13g2_tie* %d \
    $pattern/t:sg13g2_IOPad* %d]]
  set flops [count [list $pattern/t:sg13g2_dfrbp*]]
  dict set instances $path [list $type $cells $flops]
}

set totals [dict create]
dict for {path entry} $instances {
  lassign $entry type cells flops
  set unit $top_unit
  set prefix $path
  while {1} {
    if {[dict exists $instances $prefix] && [lindex [dict get $instances $prefix] 0] in $units} {
      set unit [lindex [dict get $instances $prefix] 0]
      break
    }
    set cut [string last . $prefix]
    if {$cut < 0} break
    set prefix [string range $prefix 0 [expr {$cut - 1}]]
  }
  if {![dict exists $totals $unit]} {
    dict set totals $unit {0 0 0}
  }
  lassign [dict get $totals $unit] count unit_cells unit_flops
  if {$type eq $unit} {
    incr count
  }
  dict set totals $unit [list $count [expr {$unit_cells + $cells}] [expr {$unit_flops + $flops}]]
}

set table [open $::env(RESULTS_DIR)/unit_cells.txt w]
set total_cells 0
set total_flops 0
foreach unit [concat $units $top_unit] {
  if {![dict exists $totals $unit]} continue
  lassign [dict get $totals $unit] count cells flops
  puts $table [format "%-16s %3d %8d %8d" $unit $count $cells $flops]
  incr total_cells $cells
  incr total_flops $flops
}
puts $table [format "%-16s %3s %8d %8d" total "" $total_cells $total_flops]
close $table
puts "views_unit_cells: $total_cells logic cells, $total_flops flops in [dict size $instances] instances"
