FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_REPO := $(abspath $(FLOW_ROOT)/..)
FLOW_WORK := $(FLOW_REPO)/build/flow
FLOW_VARIANT ?= base
FLOW_BUILD := $(FLOW_WORK)$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/aubisque/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/aubisque/$(FLOW_VARIANT)
FLOW_VERILOG ?= $(sort $(wildcard $(FLOW_REPO)/rtl/*.sv))
# Threads are pinned, so that a layout repeats exactly: the base layout on FLOW_CORES, the ECO
# rounds on ECO_CORES (P20 and its rounds P20P and P20P2 were made so).
FLOW_CORES ?= 12
ECO_CORES ?= 10
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) VERILOG_FILES="$(FLOW_VERILOG)"
FLOW_SCRIPTS := $(FLOW_ROOT)/scripts
# A stamp names its files from the checkout's root, so that a checkout laid anew elsewhere keeps
# the stages whose inputs are unchanged.
flow_sums = sha256sum $(1) | sed 's|  $(FLOW_REPO)/|  |'

.PHONY: synth floorplan global-place place flow-force
synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
global-place: $(FLOW_BUILD)/global_placed.odb
place: $(FLOW_BUILD)/placed.odb
flow-force:

# STAGE INPUTS
# A stamp is rewritten only when the content of its stage's inputs changes, so a stage reruns on
# an edit and not on a touch. Synthesis sees the RTL and the settings above the floorplan section,
# and the floorplan and placement the settings above the clock tree section.
$(FLOW_BUILD)/synth.sha: flow-force
	@mkdir -p $(@D)
	@($(call flow_sums,$(FLOW_VERILOG) $(FLOW_SCRIPTS)/synth.tcl); sed '/^# FLOORPLAN/,$$d' $(FLOW_ROOT)/config.mk) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_BUILD)/floorplan.sha: flow-force
	@mkdir -p $(@D)
	@(sed '/^# CLOCK TREE/,$$d' $(FLOW_ROOT)/config.mk; $(call flow_sums,$(FLOW_ROOT)/constraints/aubisque.sdc \
	  $(addprefix $(FLOW_SCRIPTS)/,core_size.tcl macro_plan.tcl pinout.tcl pad_ring.tcl tracks.tcl \
	  fastroute.tcl scan_cells.tcl scan_replace.tcl macro_place.tcl rows.tcl pdn.tcl pdn_check.tcl))) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_BUILD)/place.sha: flow-force
	@mkdir -p $(@D)
	@(sed '/^# CLOCK TREE/,$$d' $(FLOW_ROOT)/config.mk; $(call flow_sums, \
	  $(addprefix $(FLOW_SCRIPTS)/,pinout.tcl scan_cells.tcl scan_stitch.tcl sram_ties.tcl supplies.tcl place_repair.tcl rebuffer_chains.tcl \
	  place_gate.tcl))) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# STAGES
$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.sha
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	awk '/ cells$$/ {cells = $$1} /sg13g2_buf_1$$/ {buffers = $$1} /Chip area/ {area = $$NF} \
	  END {printf "synth: %d cells, %d of them ABC buffers, %.0f um2 with pads and SRAMs, ", cells, buffers, area}' \
	  $(FLOW_WORK)/reports/ihp-sg13g2/aubisque/$(FLOW_VARIANT)/synth_stat.txt \
	  | sed "s/^/$$(date '+%Y-%m-%d %H:%M') /" >> $(FLOW_BUILD)/notes.txt
	grep -ho "Elapsed time: [0-9:.]*" $(FLOW_LOGS)/1_2_yosys.log | sed 's/Elapsed time: /synthesis /' >> $(FLOW_BUILD)/notes.txt
	cp $(FLOW_RESULTS)/1_synth.odb $@
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v

# The floorplan reads the committed constraints afresh, so a constraint edit costs no synthesis.
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb $(FLOW_BUILD)/floorplan.sha
	cp $(FLOW_ROOT)/constraints/aubisque.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(FLOW_ORFS) do-floorplan
	grep -h "^core_size:\|^macro_place: cells\|^scan_replace:\|^pdn_check:.*segments" \
	  $(FLOW_LOGS)/2_*.log | sed "s/^/$$(date '+%Y-%m-%d %H:%M') /" >> $(FLOW_BUILD)/notes.txt
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# CI stops at the legalized global placement, which the gate, the early sign-off and the floorplan
# check judge; timing repair follows in the placed database.
$(FLOW_BUILD)/global_placed.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/place.sha
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/place_gate.tcl RUN_LOG_NAME_STEM=3_gate_global \
	  PLACED_DB=$(FLOW_RESULTS)/3_5_place_dp.odb NOTES_FILE=$(FLOW_BUILD)/notes.txt
	cp $(FLOW_RESULTS)/3_5_place_dp.odb $@

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/global_placed.odb $(FLOW_BUILD)/place.sha
	$(FLOW_ORFS) do-3_place do-3_place.sdc
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/place_gate.tcl RUN_LOG_NAME_STEM=3_gate \
	  PLACED_DB=$(FLOW_RESULTS)/3_place.odb NOTES_FILE=$(FLOW_BUILD)/notes.txt
	cp $(FLOW_RESULTS)/3_place.odb $@

# FLOORPLAN CHECK
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_BUILD)/global_placed.odb
	PLACED_DB=$(FLOW_BUILD)/global_placed.odb FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb \
	  openroad -exit -no_init -no_splash $(FLOW_REPO)/scripts/check_floorplan.tcl

# A copy with one segment SRAM turned away from its channel, and one with a pad that lost its bond
# pad and its port's pin, must each fail the check.
check-floorplan-bad: $(FLOW_BUILD)/global_placed.odb
	@mkdir -p $(FLOW_BUILD)/cases
	PLACED_DB=$(FLOW_BUILD)/global_placed.odb DAMAGED_DB=$(FLOW_BUILD)/cases/rotated_macro.odb \
	  openroad -exit -no_init -no_splash $(FLOW_REPO)/tests/cases/rotated_macro.tcl
	PLACED_DB=$(FLOW_BUILD)/cases/rotated_macro.odb FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb \
	  openroad -exit -no_init -no_splash $(FLOW_REPO)/scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/cases/rotated_macro.log; test $$? -eq 1
	grep "^FAIL band macro head1 seg0" $(FLOW_BUILD)/cases/rotated_macro.log
	PLACED_DB=$(FLOW_BUILD)/global_placed.odb DAMAGED_DB=$(FLOW_BUILD)/cases/unbonded_pad.odb \
	  openroad -exit -no_init -no_splash $(FLOW_REPO)/tests/cases/unbonded_pad.tcl
	PLACED_DB=$(FLOW_BUILD)/cases/unbonded_pad.odb FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb \
	  openroad -exit -no_init -no_splash $(FLOW_REPO)/scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/cases/unbonded_pad.log; test $$? -eq 1
	grep "^FAIL bond pads .*1 without a bond pad.*1 signal ports without a pin" $(FLOW_BUILD)/cases/unbonded_pad.log

# LAYOUT STAGES
.PHONY: cts groute route final
cts: $(FLOW_BUILD)/cts.odb
groute: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/routed.odb
final: $(FLOW_BUILD)/final.odb

# Each layout stage sees its own section of the settings, since an earlier section reaches it
# through the database that its stage writes.
flow_section = sed -n '/^\# $(1)/,/^\# $(2)/p' $(FLOW_ROOT)/config.mk

$(FLOW_BUILD)/cts.sha: flow-force
	@mkdir -p $(@D)
	@($(call flow_section,CLOCK TREE,ROUTING); $(call flow_sums,$(FLOW_ROOT)/constraints/aubisque.sdc \
	  $(addprefix $(FLOW_SCRIPTS)/,pinout.tcl cts.tcl spares.tcl gate_lift.tcl reset_tree.tcl post_cts.tcl leaf_balance.tcl hold_mend.tcl rebuffer_chains.tcl stage_report.tcl))) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_BUILD)/grt.sha: flow-force
	@mkdir -p $(@D)
	@($(call flow_section,ROUTING,FINISH); $(call flow_sums, \
	  $(addprefix $(FLOW_SCRIPTS)/,global_route.tcl grt_repair.tcl hold_mend.tcl rebuffer_chains.tcl sram_diodes.tcl decap.tcl antenna.tcl stage_report.tcl))) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_BUILD)/route.sha: flow-force
	@mkdir -p $(@D)
	@($(call flow_section,ROUTING,FINISH); $(call flow_sums,$(FLOW_SCRIPTS)/stage_report.tcl)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_WORK)/final.sha: flow-force
	@mkdir -p $(@D)
	@($(call flow_section,FINISH,END); $(call flow_sums,$(addprefix $(FLOW_SCRIPTS)/,fill.drc stage_report.tcl))) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Each stage appends its figures and run time to the notes.
FLOW_REPORT = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/stage_report.tcl NOTES_FILE=$(FLOW_BUILD)/notes.txt

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/cts.sha
	$(FLOW_ORFS) do-cts
	$(FLOW_REPORT) RUN_LOG_NAME_STEM=4_report STAGE=cts STAGE_DB=$(FLOW_RESULTS)/4_cts.odb
	cp $(FLOW_RESULTS)/4_cts.odb $@

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/grt.sha
	$(FLOW_ORFS) do-5_1_grt
	$(FLOW_REPORT) RUN_LOG_NAME_STEM=5_1_report STAGE=grt STAGE_DB=$(FLOW_RESULTS)/5_1_grt.odb
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/grt.odb $(FLOW_BUILD)/route.sha
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW_REPORT) RUN_LOG_NAME_STEM=5_report STAGE=route STAGE_DB=$(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route.odb $@

# TIMING ECO
# Variants of the layout under build/flow/eco to build/flow/eco6. Each round takes the routed
# database of the layout before it, repairs it on the sign-off command's extraction of that layout
# finished (`signoff run --only parasitics` first), routes it again where it changed and finishes
# it like the base layout. The first round repairs the base layout. Each later round repairs the
# round before it on that round's own extraction: a round times the cells it adds without
# parasitics, and on P20L the first read head 0's time base paths 0.14 ns better than sign-off did.
# On P22 the second round's session read +0.125 ns and the sign-off command -0.230 ns on head 1's
# solver entry select, so a third round follows, and a fourth (eco_split.tcl) whose setup repair
# swaps no pins, since a swapped net loses its extraction in the session, and which first splits
# the loads of slow launch registers on failing paths. The fourth read -0.025 ns at sign-off on two
# endpoints, and a fifth round repeats it on the fourth's own extraction, with sizing alone
# (eco_split_sized.tcl), since buffering stopped its first session with RSZ-0074. The fifth read
# -0.015 ns at sign-off on two of head 1's solver registers that are clocked 0.32 ns before their
# launch, and a sixth round (eco_capture.tcl) delays the clocks of such capture registers before
# the fifth's repair.
ECO_SCRIPTS := $(addprefix $(FLOW_SCRIPTS)/,eco.tcl window_balance.tcl electrical_mend.tcl decap_mend.tcl \
  clock_floor.tcl skew_mend.tcl hold_mend.tcl stage_report.tcl)
ECO_VARIANTS := eco eco2 eco3 eco4 eco5 eco6
BASE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/aubisque/base
variant_build = $(FLOW_WORK)$(if $(filter-out base,$(1)),/$(1))
variant_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) NUM_CORES=$(if $(filter base,$(1)),$(FLOW_CORES),$(ECO_CORES)) VERILOG_FILES="$(FLOW_VERILOG)"

# The launch split of the fourth and fifth rounds (eco_split.tcl): registers whose output stage takes longer than
# LAUNCH_SPLIT_DELAY (ns) get their loads further than LAUNCH_SPLIT_REACH (um) behind buffers beside
# them, and the session gives each new net LAUNCH_SPLIT_CAP_PER_UM (fF) of wire for each um to its
# farthest load.
LAUNCH_SPLIT_SETTINGS := LAUNCH_SPLIT_DELAY=0.6 LAUNCH_SPLIT_REACH=50 LAUNCH_SPLIT_BUFFER=sg13g2_buf_8 \
  LAUNCH_SPLIT_SCAN_BUFFER=sg13g2_buf_1 LAUNCH_SPLIT_CAP_PER_UM=0.35

# The capture delay of the sixth round (eco_capture.tcl): registers whose data pins end paths with
# less than CAPTURE_DELAY_MARGIN (ns) of setup slack get up to CAPTURE_DELAY_STAGES delay cells in
# front of their clock pins.
CAPTURE_DELAY_SETTINGS := CAPTURE_DELAY_MARGIN=0.1 CAPTURE_DELAY_STAGES=2

# eco_round(variant, layout it repairs, stage script and the scripts it sources, settings of the round)
define eco_round
.PHONY: $(1)
$(1): $(FLOW_WORK)/$(1)/final.odb

$(FLOW_WORK)/$(1)/eco.sha: flow-force
	@mkdir -p $$(@D)
	@($$(call flow_section,CLOCK TREE,ROUTING); $$(call flow_section,FINISH,END); \
	  $(call flow_sums,$(ECO_SCRIPTS) $(filter-out $(ECO_SCRIPTS),$(addprefix $(FLOW_SCRIPTS)/,$(3))))$(if $(4),; echo '$(4)')) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(FLOW_REPO)/build/signoff/$(1)_parasitics/parasitics/slow_1p08V_125C.spef: $(call variant_build,$(2))/final.odb
	signoff run $(CONFIG) -D layout=$(2) --only parasitics --out $(FLOW_REPO)/build/signoff/$(1)_parasitics

$(FLOW_WORK)/$(1)/routed.odb: $(call variant_build,$(2))/routed.odb $(FLOW_WORK)/$(1)/eco.sha \
    $(FLOW_REPO)/build/signoff/$(1)_parasitics/parasitics/slow_1p08V_125C.spef
	mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/aubisque/$(1) $(FLOW_WORK)/logs/ihp-sg13g2/aubisque/$(1)
	cp $(FLOW_WORK)/results/ihp-sg13g2/aubisque/$(2)/5_route.odb $(FLOW_WORK)/results/ihp-sg13g2/aubisque/$(1)/5_eco_in.odb
	cp $(FLOW_WORK)/results/ihp-sg13g2/aubisque/$(2)/5_route.sdc $(FLOW_WORK)/results/ihp-sg13g2/aubisque/$(1)/5_eco_in.sdc
	$(call variant_orfs,$(1)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/$(firstword $(3)) RUN_LOG_NAME_STEM=5_eco $(4) \
	  ECO_SPEF_SLOW=$(FLOW_REPO)/build/signoff/$(1)_parasitics/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(FLOW_REPO)/build/signoff/$(1)_parasitics/parasitics/fast_1p32V_m40C.spef
	grep -h "^eco:" $(FLOW_WORK)/logs/ihp-sg13g2/aubisque/$(1)/5_eco.log | sed "s/^/$$$$(date '+%Y-%m-%d %H:%M') /" >> $$(@D)/notes.txt
	cp $(FLOW_WORK)/results/ihp-sg13g2/aubisque/$(1)/5_route.odb $$@

$(FLOW_WORK)/$(1)/final.odb: LAYOUT_ORFS = $(call variant_orfs,$(1))
$(FLOW_WORK)/$(1)/final.odb: LAYOUT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/aubisque/$(1)
$(FLOW_WORK)/$(1)/final.odb: LAYOUT_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/aubisque/$(1)
endef
$(eval $(call eco_round,eco,base,eco.tcl))
$(eval $(call eco_round,eco2,eco,eco.tcl))
$(eval $(call eco_round,eco3,eco2,eco.tcl))
$(eval $(call eco_round,eco4,eco3,eco_split.tcl,$(LAUNCH_SPLIT_SETTINGS)))
$(eval $(call eco_round,eco5,eco4,eco_split_sized.tcl eco_split.tcl,$(LAUNCH_SPLIT_SETTINGS)))
$(eval $(call eco_round,eco6,eco5,eco_capture.tcl eco_split_sized.tcl eco_split.tcl,$(LAUNCH_SPLIT_SETTINGS) $(CAPTURE_DELAY_SETTINGS)))

# FINISH
# The seal ring spans the die, and the fill runs on the merged layout so that it sees the pads,
# the SRAMs and the ring. The base layout and the ECO variant finish alike.
$(FLOW_WORK)/final.odb: LAYOUT_ORFS = $(call variant_orfs,base)
$(FLOW_WORK)/final.odb: LAYOUT_RESULTS = $(BASE_RESULTS)
$(FLOW_WORK)/final.odb: LAYOUT_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/aubisque/base
$(FLOW_WORK)/final.odb $(addprefix $(FLOW_WORK)/,$(addsuffix /final.odb,$(ECO_VARIANTS))): %/final.odb: %/routed.odb $(FLOW_WORK)/final.sha
	$(LAYOUT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(LAYOUT_RESULTS)/6_final.def) \
	  -rd height=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $(LAYOUT_RESULTS)/6_final.def) \
	  -rd output=$(LAYOUT_RESULTS)/sealring.gds
	$(LAYOUT_ORFS) do-gds SEAL_GDS=$(LAYOUT_RESULTS)/sealring.gds
	mv $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_RESULTS)/6_final_unfilled.gds
	klayout -b -r $(FLOW_SCRIPTS)/fill.drc -rd input=$(LAYOUT_RESULTS)/6_final_unfilled.gds \
	  -rd output=$(LAYOUT_RESULTS)/6_final.gds -rd threads=$(FLOW_CORES) > $(LAYOUT_LOGS)/6_fill.log 2>&1
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/stage_report.tcl NOTES_FILE=$(@D)/notes.txt \
	  RUN_LOG_NAME_STEM=6_notes STAGE=final STAGE_DB=$(LAYOUT_RESULTS)/6_final.odb
	cp $(LAYOUT_RESULTS)/6_final.gds $(@D)/final.gds
	cp $(LAYOUT_RESULTS)/6_final.odb $@
