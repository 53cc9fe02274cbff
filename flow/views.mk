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
# The flow's synthesis settings with the hierarchy kept, so that each instance is mapped and
# counted alone, in a folder of its own apart from the flow's results.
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

# VIEWS
# Each view is written from the final database of the layout that is signed off: the base layout,
# or the timing ECO's with FLOW_VARIANT=eco. VIEWS_DB may name an earlier stage's database for a
# trial. Sign-off's extraction needs a routed one, so such a trial sets VIEWS_SPEF_DIR empty, gets
# Liberty from wires estimated at placement, and fails the check on the missing SPEF.
VIEWS_DIR := build/views
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_SDC := $(FLOW_ROOT)/constraints/aubisque.sdc
VIEWS_PARASITICS := $(SIGNOFF_OUT)/views_parasitics
VIEWS_SPEF_DIR ?= $(VIEWS_PARASITICS)/parasitics
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func scan

# Corner libraries, the sign-off's corners: standard cells, pads, then the two SRAMs.
VIEWS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
views_libraries = $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(VIEWS_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(VIEWS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(3).lib \
  $(VIEWS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(3).lib
VIEWS_LIBRARIES_slow_1p08V_125C := $(call views_libraries,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
VIEWS_LIBRARIES_typ_1p20V_25C := $(call views_libraries,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
VIEWS_LIBRARIES_fast_1p32V_m40C := $(call views_libraries,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

.PHONY: views views-gds views-lef views-liberty views-netlist views-spef views-sdc views-check views-check-bad

# Every view is attempted, and the check then names each one missing.
views:
	$(MAKE) -k views-gds views-lef views-spef views-liberty views-netlist views-sdc; built=$$?; \
	  $(MAKE) views-check; checked=$$?; \
	  test $$built -eq 0 -a $$checked -eq 0

# The flow's final GDS already holds the pad ring, bond pads, seal ring, SRAM layouts and fill.
views-gds:
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/aubisque.gds

views-lef:
	@mkdir -p $(VIEWS_DIR)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_DIR)/aubisque.lef $(VIEWS_OPENROAD) scripts/views_lef.tcl

views-netlist:
	@mkdir -p $(VIEWS_DIR)
	VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$(VIEWS_DIR)/aubisque.v $(VIEWS_OPENROAD) scripts/views_netlist.tcl

# SPEF from the same extraction that sign-off times, of the layout that FLOW_VARIANT names.
views-spef:
	@mkdir -p $(VIEWS_DIR)
	@test -n "$(VIEWS_SPEF_DIR)" || { echo "views: no SPEF for a trial database"; exit 1; }
	$(if $(filter $(VIEWS_PARASITICS)/parasitics,$(VIEWS_SPEF_DIR)), \
	  signoff run $(CONFIG) -D layout=$(FLOW_VARIANT) -j $(FLOW_CORES) --only parasitics --out $(VIEWS_PARASITICS))
	$(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_SPEF_DIR)/$(corner).spef $(VIEWS_DIR)/aubisque_$(corner).spef &&) true

# One corner a session: with several corners loaded, the fast model would get the slow corner's
# clock-to-output and hide hold misses.
define views_liberty_corner
.PHONY: views-liberty-$(1)
views-liberty-$(1):
	@mkdir -p $(VIEWS_DIR)
	VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_SDC) VIEWS_CORNER=$(1) VIEWS_LIBERTY_FILES="$(VIEWS_LIBRARIES_$(1))" \
	  VIEWS_SPEF=$(if $(VIEWS_SPEF_DIR),$(VIEWS_SPEF_DIR)/$(1).spef) VIEWS_LIBERTY=$(VIEWS_DIR)/aubisque_$(1).lib \
	  $(VIEWS_OPENROAD) scripts/views_liberty.tcl
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty_corner,$(corner))))
views-liberty: $(addprefix views-liberty-,$(VIEWS_CORNERS))

views-sdc:
	@mkdir -p $(VIEWS_DIR)
	$(foreach mode,$(VIEWS_MODES),SIGNOFF_MODE=$(mode) VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_SDC) \
	  VIEWS_LIBERTY_FILES="$(VIEWS_LIBRARIES_slow_1p08V_125C)" VIEWS_MODE_SDC=$(VIEWS_DIR)/aubisque_$(mode).sdc \
	  $(VIEWS_OPENROAD) scripts/views_sdc.tcl &&) true

# VIEW CHECK
# Each view must exist and hold what marks its body: the top cell, pin antenna data, spare cells
# and supply pins, timing arcs, parasitic nets and clocks.
VIEWS_EXPECTED := aubisque.gds:aubisque aubisque.lef:ANTENNADIFFAREA aubisque.v:spare_0_nand aubisque.v:.VDD \
  $(foreach corner,$(VIEWS_CORNERS),aubisque_$(corner).lib:timing_type aubisque_$(corner).spef:D_NET) \
  $(foreach mode,$(VIEWS_MODES),aubisque_$(mode).sdc:create_clock)
views-check:
	@missing=0; \
	  for entry in $(VIEWS_EXPECTED); do \
	    file=$(VIEWS_DIR)/$${entry%%:*}; pattern=$${entry#*:}; \
	    if [ ! -s $$file ]; then echo "views: FAIL $$file missing or empty"; missing=$$((missing + 1)); \
	    elif ! grep -a -q -F -e "$$pattern" $$file; then echo "views: FAIL $$file without $$pattern"; missing=$$((missing + 1)); \
	    else echo "views: PASS $$file with $$pattern"; fi; \
	  done; \
	  echo "views: $$missing of $(words $(VIEWS_EXPECTED)) items failed"; test $$missing -eq 0

# A copy of the views without the LEF and with an empty func-mode SDC must fail the check.
views-check-bad:
	rm -rf $(VIEWS_CASES)/views && mkdir -p $(VIEWS_CASES)/views
	cp -l $(VIEWS_DIR)/* $(VIEWS_CASES)/views/
	rm $(VIEWS_CASES)/views/aubisque.lef $(VIEWS_CASES)/views/aubisque_func.sdc
	touch $(VIEWS_CASES)/views/aubisque_func.sdc
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_CASES)/views > $(VIEWS_CASES)/views.log; test $$? -ne 0
	grep "^views: FAIL .*aubisque.lef missing" $(VIEWS_CASES)/views.log
	grep "^views: FAIL .*aubisque_func.sdc missing or empty" $(VIEWS_CASES)/views.log
