SHELL := /bin/bash
CONFIG := signoff/aubisque.toml
SIGNOFF_OUT := build/signoff
PYTHON ?= python3

.PHONY: all ci bench mutants coverage model-test cases early picture signoff clean

all: ci

# FUNCTION
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/generate_cases.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# The divider's digit logic, restructured after release 1.0, against release 1.0's divider (RTL
# f42e9f7); a copy that never takes digit 15 must fail.
DIVIDER_GOLD := f42e9f7
.PHONY: equiv-divider equiv-divider-bad
equiv-divider:
	scripts/equiv_divider.sh $(DIVIDER_GOLD)

equiv-divider-bad:
	@mkdir -p build/cases
	sed -f tests/cases/divider_wrong_digit.sed rtl/divider.sv > build/cases/divider_wrong_digit.sv
	! cmp -s rtl/divider.sv build/cases/divider_wrong_digit.sv
	scripts/equiv_divider.sh $(DIVIDER_GOLD) build/cases/divider_wrong_digit.sv \
	  > build/cases/divider_wrong_digit.log; test $$? -eq 1
	grep "^equiv_divider: FAIL" build/cases/divider_wrong_digit.log

# The constraints give the paths from the stepper's rotate_shift to its radius registers two
# cycles, on the ground that rotate_shift holds still in each cycle that loads them; the RTL's
# assertion rotate_shift_held holds the bench to that. A copy of the sources whose rotate_shift
# moves inside a rotation must fail the bench on that assertion.
.PHONY: bench-assert-bad
bench-assert-bad:
	CONFIG=$(CONFIG) scripts/bench_bad.sh build/cases/rotate_shift_moves tests/cases/rotate_shift_moves.sed rtl/path_stepper.sv \
	  "fail run/.*Assertion failed in .*u_stepper.rotate_shift_held"

# A read samples its register at most 6 clk cycles after the command byte's last edge, and the
# bench's time_load run holds each TIME read to that window. A copy of the sources whose SPI slave
# asks for the read again on every later edge of the frame must fail the bench on a TIME read.
.PHONY: bench-read-bad
bench-read-bad:
	CONFIG=$(CONFIG) scripts/bench_bad.sh build/cases/read_every_clock tests/cases/read_every_clock.sed rtl/spi_slave.sv \
	  "TIME read [0-9]*: .* for a sample in cycles"

# The heads' free-running count wraps at 2^26 only after 0.57 s of operation, so the wrap check runs
# the bench's timing run with head 1's count kept on the host's time after each TIME load
# (scripts/wrap_tb.sv), which puts the wrap inside wrap_h1's path. A copy of the sources whose
# pulse scheduler compares times as plain numbers must fail it.
WRAP_CASE := build/cases/wrap_compare_plain
.PHONY: check-wrap check-wrap-bad
check-wrap:
	scripts/check_wrap.sh build/wrap

check-wrap-bad:
	rm -rf $(WRAP_CASE)
	mkdir -p $(WRAP_CASE)/rtl
	cp rtl/* $(WRAP_CASE)/rtl/
	sed -f tests/cases/wrap_compare_plain.sed rtl/pulse_scheduler.sv > $(WRAP_CASE)/rtl/pulse_scheduler.sv
	! cmp -s rtl/pulse_scheduler.sv $(WRAP_CASE)/rtl/pulse_scheduler.sv
	scripts/check_wrap.sh $(WRAP_CASE)/work $(WRAP_CASE)/rtl > $(WRAP_CASE)/check.log; test $$? -eq 1
	! grep "^FAIL build" $(WRAP_CASE)/check.log
	grep "^FAIL bench" $(WRAP_CASE)/check.log
	grep "^FAIL case" $(WRAP_CASE)/check.log

# FLOW
include flow/flow.mk
include flow/views.mk

early: $(FLOW_BUILD)/global_placed.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/global_placed.odb --out $(SIGNOFF_OUT)/early

# OWN SIGN-OFF CHECKS
# Each check reads the flow's final results, or the databases and SPEF named on the command line.
# The flow writes one SPEF, so both corners read it unless a SPEF is given for each.
CHECK_BUILD := build/checks
CHECK_CASES := $(CHECK_BUILD)/cases
CHECK_DB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_FLOORPLAN_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
CHECK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CHECK_SPEF_SLOW ?= $(CHECK_SPEF)
CHECK_SPEF_FAST ?= $(CHECK_SPEF)
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 4

.PHONY: checks check-scan-shift check-scan-shift-bad check-reset-state check-reset-state-bad \
  check-clock-tree check-clock-tree-bad check-utilization check-utilization-bad \
  check-decap check-decap-bad check-spares check-spares-bad checks-bad

checks: check-scan-shift check-reset-state check-clock-tree check-utilization check-decap check-spares

# Each check against its damaged copy of the final database.
checks-bad: check-scan-shift-bad check-reset-state-bad check-clock-tree-bad check-utilization-bad \
  check-decap-bad check-spares-bad

check-scan-shift:
	CHECK_DB=$(CHECK_DB) CHECK_WORK=$(CHECK_BUILD)/scan_shift $(CHECK_OPENROAD) scripts/check_scan_shift.tcl

# A copy with one flop's scan enable tied low must spoil the pattern of chain 2, and a copy whose
# scan gate ignores test_mode must shift in mission mode.
check-scan-shift-bad:
	@mkdir -p $(CHECK_CASES)
	CLEAN_DB=$(CHECK_DB) DAMAGED_DB=$(CHECK_CASES)/scan_enable_cut.odb $(CHECK_OPENROAD) tests/cases/scan_enable_cut.tcl
	CHECK_DB=$(CHECK_CASES)/scan_enable_cut.odb CHECK_WORK=$(CHECK_CASES)/scan_enable_cut \
	  $(CHECK_OPENROAD) scripts/check_scan_shift.tcl > $(CHECK_CASES)/scan_enable_cut.log; test $$? -eq 1
	grep "^FAIL shift chain 2" $(CHECK_CASES)/scan_enable_cut.log
	CLEAN_DB=$(CHECK_DB) DAMAGED_DB=$(CHECK_CASES)/scan_enable_unqualified.odb $(CHECK_OPENROAD) \
	  tests/cases/scan_enable_unqualified.tcl
	CHECK_DB=$(CHECK_CASES)/scan_enable_unqualified.odb CHECK_WORK=$(CHECK_CASES)/scan_enable_unqualified \
	  $(CHECK_OPENROAD) scripts/check_scan_shift.tcl > $(CHECK_CASES)/scan_enable_unqualified.log; test $$? -eq 1
	grep "^FAIL scan enable qualified" $(CHECK_CASES)/scan_enable_unqualified.log
	grep "^FAIL mission chain" $(CHECK_CASES)/scan_enable_unqualified.log

check-reset-state:
	CHECK_DB=$(CHECK_DB) CHECK_WORK=$(CHECK_BUILD)/reset_state $(CHECK_OPENROAD) scripts/check_reset_state.tcl

# A copy whose head 0 gate flop has lost its reset must show an unknown gate.
check-reset-state-bad:
	@mkdir -p $(CHECK_CASES)
	CLEAN_DB=$(CHECK_DB) DAMAGED_DB=$(CHECK_CASES)/gate_reset_cut.odb $(CHECK_OPENROAD) tests/cases/gate_reset_cut.tcl
	CHECK_DB=$(CHECK_CASES)/gate_reset_cut.odb CHECK_WORK=$(CHECK_CASES)/gate_reset_cut \
	  $(CHECK_OPENROAD) scripts/check_reset_state.tcl > $(CHECK_CASES)/gate_reset_cut.log; test $$? -eq 1
	grep "^FAIL head0_gate" $(CHECK_CASES)/gate_reset_cut.log

# One corner a session, and both corners run even when the first fails.
check-clock-tree:
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF_SLOW) CHECK_CORNER=slow $(CHECK_OPENROAD) scripts/check_clock_tree.tcl; \
	  slow=$$?; \
	  CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF_FAST) CHECK_CORNER=fast $(CHECK_OPENROAD) scripts/check_clock_tree.tcl; \
	  fast=$$?; \
	  test $$slow -eq 0 -a $$fast -eq 0

# A copy with three delay cells ahead of one flop's clock pin must fail on skew, and a copy of the
# configuration that lists a register the design lacks must fail on the listed offsets.
check-clock-tree-bad:
	@mkdir -p $(CHECK_CASES)
	CLEAN_DB=$(CHECK_DB) DAMAGED_DB=$(CHECK_CASES)/clock_detour.odb $(CHECK_OPENROAD) tests/cases/clock_detour.tcl
	CHECK_DB=$(CHECK_CASES)/clock_detour.odb CHECK_SPEF=$(CHECK_SPEF_SLOW) CHECK_CORNER=slow \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(CHECK_CASES)/clock_detour.log; test $$? -eq 1
	grep "^FAIL clock skew at slow" $(CHECK_CASES)/clock_detour.log
	sed 's/u_core.u_reg_file.irq\$$_DFF_PN0_/u_core.u_reg_file.no_such_flop/' $(CONFIG) > $(CHECK_CASES)/offset_unknown.toml
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF_SLOW) CHECK_CORNER=slow CHECK_CONFIG=$(CHECK_CASES)/offset_unknown.toml \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(CHECK_CASES)/offset_unknown.log; test $$? -eq 1
	grep "^FAIL listed offsets at slow .*2 of 3 listed registers" $(CHECK_CASES)/offset_unknown.log

check-utilization:
	CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) $(CHECK_OPENROAD) scripts/check_utilization.tcl

# A floorplan copy with every scan flop back on its mission master must miss the 52%.
check-utilization-bad:
	@mkdir -p $(CHECK_CASES)
	CLEAN_DB=$(CHECK_FLOORPLAN_DB) DAMAGED_DB=$(CHECK_CASES)/scan_undone.odb $(CHECK_OPENROAD) tests/cases/scan_undone.tcl
	CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(CHECK_CASES)/scan_undone.odb \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECK_CASES)/scan_undone.log; test $$? -eq 1
	grep "^FAIL utilization at floorplan" $(CHECK_CASES)/scan_undone.log

check-decap:
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_decap.tcl

# A copy without decap in the north-east quarter of the core must fail on the spread.
check-decap-bad:
	@mkdir -p $(CHECK_CASES)
	CLEAN_DB=$(CHECK_DB) DAMAGED_DB=$(CHECK_CASES)/decap_removed.odb $(CHECK_OPENROAD) tests/cases/decap_removed.tcl
	CHECK_DB=$(CHECK_CASES)/decap_removed.odb $(CHECK_OPENROAD) scripts/check_decap.tcl \
	  > $(CHECK_CASES)/decap_removed.log; test $$? -eq 1
	grep "^FAIL decap spread" $(CHECK_CASES)/decap_removed.log

check-spares:
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_spares.tcl

# A copy without the spares near the core centre must fail on distance.
check-spares-bad:
	@mkdir -p $(CHECK_CASES)
	CLEAN_DB=$(CHECK_DB) DAMAGED_DB=$(CHECK_CASES)/spares_removed.odb $(CHECK_OPENROAD) tests/cases/spares_removed.tcl
	CHECK_DB=$(CHECK_CASES)/spares_removed.odb $(CHECK_OPENROAD) scripts/check_spares.tcl \
	  > $(CHECK_CASES)/spares_removed.log; test $$? -eq 1
	grep "^FAIL spare distance" $(CHECK_CASES)/spares_removed.log

# SIGN-OFF
# Builds the signed-off layout (SIGNOFF_LAYOUT: the sixth timing ECO round) from the RTL to the
# merged, filled GDS, runs every check of the sign-off command in both modes, then the project's
# own checks and their bad inputs on the same database, with the floorplan of the base layout and
# the sign-off run's SPEF. All three run to the end, and the target fails if any of them fails.
# The views come from the same database and SPEF.
SIGNOFF_LAYOUT ?= eco6
SIGNOFF_CHECKS = FLOW_VARIANT=$(SIGNOFF_LAYOUT) CHECK_FLOORPLAN_DB=$(BASE_RESULTS)/2_floorplan.odb \
  CHECK_SPEF_SLOW=$(SIGNOFF_OUT)/full/parasitics/slow_1p08V_125C.spef \
  CHECK_SPEF_FAST=$(SIGNOFF_OUT)/full/parasitics/fast_1p32V_m40C.spef
signoff: $(call variant_build,$(SIGNOFF_LAYOUT))/final.odb
	signoff run $(CONFIG) -D layout=$(SIGNOFF_LAYOUT) --out $(SIGNOFF_OUT)/full; command=$$?; \
	  $(MAKE) -k checks $(SIGNOFF_CHECKS); own=$$?; \
	  $(MAKE) -k checks-bad $(SIGNOFF_CHECKS); bad=$$?; \
	  echo "sign-off command exit $$command, own checks exit $$own, bad inputs exit $$bad"; \
	  test $$command -eq 0 -a $$own -eq 0 -a $$bad -eq 0
	$(MAKE) views FLOW_VARIANT=$(SIGNOFF_LAYOUT) VIEWS_SPEF_DIR=$(SIGNOFF_OUT)/full/parasitics

# LAYOUT PICTURE
# Macros blue, pads grey, head 0 cells red, head 1 cells green, other cells yellow; fill and decap
# are left out.
picture: $(FLOW_BUILD)/final.odb
	PICTURE_DB=$(FLOW_BUILD)/final.odb PICTURE_BOXES=$(FLOW_BUILD)/boxes.txt \
	  openroad -exit -no_splash scripts/layout_boxes.tcl
	PICTURE_BOXES=$(FLOW_BUILD)/boxes.txt PICTURE_PNG=runs/layout_routed.png \
	  klayout -zz -r scripts/layout_picture.py

# CONTINUOUS INTEGRATION
ci:
	scripts/ci_steps.sh

clean:
	rm -rf build/*
