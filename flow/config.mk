FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT := $(abspath $(FLOW_ROOT)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# DESIGN
export DESIGN_NAME = aubisque
export DESIGN_NICKNAME = aubisque
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard $(REPO_ROOT)/rtl/*.sv))
export SDC_FILE = $(FLOW_ROOT)/constraints/aubisque.sdc
export AUBISQUE_SDC = $(SDC_FILE)

# LIBRARIES
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# The stock metrics time every path after each stage, which takes minutes at this size. The flow's
# own gate reports the placed figures.
export SKIP_REPORT_METRICS = 1

# Input pads make cheap buffers, so ABC and the resizer must never pick them.
export DONT_USE_CELLS = sg13g2_IOPad*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_ROOT)/scripts/synth.tcl
export SYNTH_ARGS = -noabc
# The divider is a group of its own: mapped with the solver, whose deepest cone sets ABC's target,
# its digit path came out 0.2 to 0.5 ns slower and the chip 69,000 um2 larger (netlist timed at the
# slow corner with no wires, before placement).
export SYNTH_ABC_GROUPS = mul_24x16.sv,head.sv crossing_solver.sv divider.sv path_stepper.sv \
                          state_estimator.sv,serial_multiplier.sv pulse_scheduler.sv
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export CORE_UTILIZATION_TARGET = 52
export DIE_SIDE = 3030 # um, the outline frozen with the RTL
export CORE_IO_MARGIN = 40
export MACRO_HALO = 10
export CHANNEL_WIDTH = 200
export CHANNEL_PIN_STRIP = 15
export CHANNEL_MOUTH_DEPTH = 40
export LOG_MACRO_INSET = 60
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/core_size.tcl
export FOOTPRINT_TCL = $(FLOW_ROOT)/scripts/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/macro_place.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/scripts/rows.tcl
export PDN_TCL = $(FLOW_ROOT)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/scripts/pdn_check.tcl

# PLACEMENT
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 4
export SCAN_STRIPE_HEIGHT = 40
# Synchronizer stages, which no chain may start or end on.
export SCAN_END_EXCLUDE = *sync.stage*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/scripts/sram_ties.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/scripts/supplies.tcl
export PLACE_REPAIR_ROUNDS = 3

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_ROOT)/scripts/cts.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/scripts/post_cts.tcl
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_STEP = 700 # um between trunk buffers
# The kit's fanout limit of eight holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Repeaters 400 um apart on the upper levels of the tree take a third of a nanosecond off the
# insertion that 200 um gave.
export CTS_BUF_DISTANCE = 400
export CLOCK_DELAY_CELL = sg13g2_buf_2
export CLOCK_BALANCE_TOLERANCE = 0.1 # ns
# Leaf nets whose registers are clocked more than this below the register mean are delayed (ns).
export CLOCK_LEAF_WINDOW = 0.2
# In the ECO, registers that capture failing paths earlier than their launches get delay cells on
# their clock pins: the delay of one cell at the slow corner, the setup slack their own launches keep (ns), and
# the most cells a register takes.
export SKEW_MEND_STAGE_DELAY = 0.15
export SKEW_MEND_SETUP_FLOOR = 0.2
export SKEW_MEND_MAX_STAGES = 4
export SRAM_CLOCK_ADVANCE = 0.3 # ns ahead of the register mean
# The status outputs' flops, bounded to one period into their pads, are clocked earlier still.
export STATUS_OUTPUTS = irq head0_busy head1_busy
export STATUS_CLOCK_ADVANCE = 1.3 # ns ahead of the register mean
# Repair runs in the post-tree hook, after the SDC is read again with propagated clocks.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SETUP_REPAIR ?= 1
export HOLD_SLACK_MARGIN = 0.05
export SPARE_PITCH = 120
# Asynchronous reset nets with this many loads get a tree of their own ahead of the repair.
export RESET_TREE_MIN_LOADS = 64
export RESET_TREE_FANOUT = 8
export RESET_TREE_ROOT_CELL = sg13g2_buf_16
export RESET_TREE_CELL = sg13g2_buf_8
export RESET_TREE_LEAF_CELL = sg13g2_buf_4
export SPARE_REACH = 150

# Register data pins that repair leaves short of hold, after the tree and in the ECO, get this delay
# cell, one a round, while their setup slack stays above the floor (ns).
export HOLD_MEND_CELL = sg13g2_dlygate4sd3_1
export HOLD_MEND_SETUP_FLOOR = 1.0
export HOLD_MEND_ROUNDS = 6
# Hold margin on paths from the input ports (ns), in the tree and global-route stages.
export INPUT_HOLD_MARGIN = 0.2

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export OR_SEED = 42
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/scripts/global_route.tcl
# The stage's own repair strung rebuffer chains on P15 (383 of 1,639 rebuffer cells driving only
# the next), so the post-route hook repairs instead, then repairs antennas.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/scripts/grt_repair.tcl
# Slew and capacitance margins (percent) for the drivers sized for their wires at global route.
export GRT_SLEW_MARGIN = 30
export GRT_CAP_MARGIN = 20
export CLOCK_MIN_ROUTING_LAYER = Metal4
# P13 routed with 0.3 on Metal2 and Metal3. Heavier adjustments, meant to leave Metal2 room for fill,
# overflowed horizontally at the east and west ends of the memory band: 0.5 and 0.4 left about 630
# gcells after 20 extra iterations, and 0.5 on Metal2 alone about 690 after 10.
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15
export SRAM_DIODE_CELL = sg13g2_antennanp
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export DECAP_SHARE = 12 # percent of the logic cell area in each tile
export DECAP_TILE = 151.2 # um, two Metal5 and TopMetal2 strap pitches
export DECAP_MAX_FILL = 0.75 # of a tile's free sites
# The stage's own antenna repair runs without a margin, so the post-route hook takes it over.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export ANTENNA_REPAIR_ITERATIONS = 5
export ANTENNA_RATIO_MARGIN = 30
# Decap among the fillers breaks Metal1 spacing to routed wires, so it goes in before routing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINISH
# The timing ECO on the routed database repairs setup to this margin, on the sign-off extraction.
export ECO_SETUP_MARGIN = 0.15
# The ECO delays the clock of each register that the tree put more than this before the latest
# register (ns): the specification's skew between registers is 0.6 ns at most.
export CLOCK_FLOOR_WINDOW = 0.585
# The buffer that the ECO puts beside a driver with no stronger master whose net is over its slew or
# capacitance limit (a memory's data output among them).
export ELECTRICAL_MEND_BUFFER = sg13g2_buf_4
# The kit's default slew limit (ns), its cells' capacitance limit per unit of drive (pF), the memories' own pin limits from their
# slow-corner Liberty (max_transition on inputs, max_capacitance on outputs), and the share of each
# limit that the ECO's electrical mend judges against.
export ELECTRICAL_MEND_SLEW_LIMIT = 2.5074
export ELECTRICAL_MEND_CAP_LIMIT = 0.3
export ELECTRICAL_MEND_MACRO_SLEW = 0.5952
export ELECTRICAL_MEND_MACRO_CAP = 0.064
export ELECTRICAL_MEND_SHARE = 0.9
# A memory output with a load further than this (um) gets a buffer beside its pin.
export ELECTRICAL_MEND_MACRO_REACH = 150
# After setup repair, a cell with no stronger master whose stage takes longer than WEAK_DRIVER_DELAY
# and whose output has less setup slack than WEAK_DRIVER_SLACK in the session gets that buffer after
# it (ns). The session read head 1's time-base paths 0.4 to 0.6 ns better than sign-off on P20G to
# P20J (its capture clocks' new delay cells have no parasitics here), so the slack bound is wider
# than the repair's margin.
export WEAK_DRIVER_DELAY = 0.35
export WEAK_DRIVER_SLACK = 1.0
# Only a stage whose output slew exceeds this (ns) is slow from its load.
export WEAK_DRIVER_SLEW = 0.4
# The ECO opens this much (um) of each channel keep-out along its pin strips, and gives a resized
# cell that legalization moves further than ECO_MAX_DISPLACEMENT (um) its old master and place back.
export ECO_CHANNEL_ROOM = 20
export ECO_MAX_DISPLACEMENT = 100
# Delay cells that may balance a fine-code pin in its window, tried in this order.
export WINDOW_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1
# The flow's own drop analysis is left to sign-off, which feeds the grid from the pads.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
