source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
# SYNTH_ARGS carries -noabc: the generic ABC pass inside synth remaps the Kogge-Stone carry trees
# for area, and they come out close to ripple depth.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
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
# ABC recovers area on every path up to the longest one it sees, so one run over the whole chip
# let the wide adders grow to the depth of the slowest cone anywhere. Each group in
# SYNTH_ABC_GROUPS, the logic from its source files, is mapped in a run of its own, then the rest.
foreach group [env_var_or_empty SYNTH_ABC_GROUPS] {
  set selection {}
  foreach file [split $group ","] {
    lappend selection a:src=*/$file:*
    if { [llength $selection] > 1 } {
      lappend selection %u
    }
  }
  puts "synth: ABC group $group"
  select -assert-min 1 {*}$selection
  tee -o $::env(REPORTS_DIR)/synth_abc_[string map {, _ .sv {}} $group].txt \
    abc {*}$abc_args {*}$selection
}
puts "synth: ABC for the rest"
tee -o $::env(REPORTS_DIR)/synth_abc_rest.txt abc {*}$abc_args

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
