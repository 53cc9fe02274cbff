# HAND-OFF VIEWS
VIEWS_OPENROAD := openroad -exit -no_init -no_splash -threads 4

# PAD TABLE
# The pad ring is placed at the floorplan and never moves, so any later database serves as well.
PAD_TABLE_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
PAD_TABLE_RST ?= doc/pad_table.rst
PAD_TABLE_SOURCE ?= ``$(notdir $(PAD_TABLE_DB))`` of layout $(FLOW_VARIANT)
.PHONY: pad-table
pad-table: export PAD_TABLE_SOURCE := $(PAD_TABLE_SOURCE)
pad-table:
	PAD_TABLE_DB=$(PAD_TABLE_DB) PAD_TABLE_RST=$(PAD_TABLE_RST) $(VIEWS_OPENROAD) scripts/pad_table.tcl

# A copy in which one pad has lost its bond pad must fail the table.
VIEWS_CASES := build/views_cases
.PHONY: pad-table-bad
pad-table-bad:
	@mkdir -p $(VIEWS_CASES)
	PLACED_DB=$(PAD_TABLE_DB) DAMAGED_DB=$(VIEWS_CASES)/unbonded_pad.odb $(VIEWS_OPENROAD) tests/cases/unbonded_pad.tcl
	PAD_TABLE_DB=$(VIEWS_CASES)/unbonded_pad.odb PAD_TABLE_RST=$(VIEWS_CASES)/pad_table.rst PAD_TABLE_SOURCE=case \
	  $(VIEWS_OPENROAD) scripts/pad_table.tcl > $(VIEWS_CASES)/unbonded_pad.log; test $$? -eq 1
	grep "^pad_table: 71 pads .* 1 without a bond pad" $(VIEWS_CASES)/unbonded_pad.log
