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
export SYNTH_ABC_GROUPS = mul_24x16.sv,head.sv crossing_solver.sv,divider.sv path_stepper.sv \
                          state_estimator.sv,serial_multiplier.sv pulse_scheduler.sv
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export CORE_UTILIZATION_TARGET = 52
export CORE_IO_MARGIN = 40
export MACRO_HALO = 10
export CHANNEL_WIDTH = 100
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
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/scripts/supplies.tcl
export PLACE_REPAIR_ROUNDS = 3

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export OR_SEED = 42
