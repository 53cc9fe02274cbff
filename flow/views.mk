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

# CELLS BY UNIT
# The flow's synthesis script with each source file mapped by ABC on its own, so that every cell
# keeps the name of its file. Its own folder keeps it apart from the flow's results.
UNIT_CELLS_WORK := $(FLOW_REPO)/build/unit_cells
.PHONY: unit-cells
unit-cells:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/config.mk \
	  WORK_HOME=$(UNIT_CELLS_WORK) FLOW_VARIANT=units NUM_CORES=$(FLOW_CORES) VERILOG_FILES="$(FLOW_VERILOG)" \
	  SYNTH_SCRIPT=$(FLOW_REPO)/scripts/views_unit_cells.tcl do-yosys-canonicalize do-yosys
	cat $(UNIT_CELLS_WORK)/results/ihp-sg13g2/aubisque/units/unit_cells.txt

# SPARE MAP
# Spares are placed in the clock-tree stage.
SPARE_MAP_DB ?= $(FLOW_RESULTS)/4_cts.odb
SPARE_MAP_RST ?= doc/spare_map.rst
SPARE_MAP_SOURCE ?= ``$(notdir $(SPARE_MAP_DB))`` of layout $(FLOW_VARIANT)
.PHONY: spare-map
spare-map: export SPARE_MAP_SOURCE := $(SPARE_MAP_SOURCE)
spare-map:
	SPARE_MAP_DB=$(SPARE_MAP_DB) SPARE_MAP_RST=$(SPARE_MAP_RST) $(VIEWS_OPENROAD) scripts/spare_map.tcl

# A copy without the spares near the core centre must fail the map on distance.
.PHONY: spare-map-bad
spare-map-bad:
	@mkdir -p $(VIEWS_CASES)
	CLEAN_DB=$(SPARE_MAP_DB) DAMAGED_DB=$(VIEWS_CASES)/spares_removed.odb $(VIEWS_OPENROAD) tests/cases/spares_removed.tcl
	SPARE_MAP_DB=$(VIEWS_CASES)/spares_removed.odb SPARE_MAP_RST=$(VIEWS_CASES)/spare_map.rst SPARE_MAP_SOURCE=case \
	  $(VIEWS_OPENROAD) scripts/spare_map.tcl > $(VIEWS_CASES)/spares_removed.log; test $$? -eq 1
	grep "^spare_map: .* [1-9][0-9]* of [0-9]* beyond" $(VIEWS_CASES)/spares_removed.log
