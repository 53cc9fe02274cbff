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

# FLOW
include flow/flow.mk

early: $(FLOW_BUILD)/placed.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/placed.odb --out $(SIGNOFF_OUT)/early

# LAYOUT PICTURE
# Macros blue, pads grey, head 0 flops red, head 1 flops green, other cells yellow.
picture: $(FLOW_BUILD)/placed.odb
	PICTURE_DB=$(FLOW_BUILD)/placed.odb PICTURE_BOXES=$(FLOW_BUILD)/boxes.txt \
	  openroad -exit -no_splash scripts/layout_boxes.tcl
	PICTURE_BOXES=$(FLOW_BUILD)/boxes.txt PICTURE_PNG=runs/layout_placed.png \
	  klayout -zz -r scripts/layout_picture.py

# CONTINUOUS INTEGRATION
ci:
	scripts/ci_steps.sh

clean:
	rm -rf build/*
