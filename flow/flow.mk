# LAYOUT THROUGH PLACEMENT
# PNR names the place-and-route binary (tools/tools.mk). OPENROAD draws the picture and runs the floorplan check.
SYNTH_NETLIST ?= build/synth/hornsea_dqc.v
FUNC_SDC ?= constraints/hornsea_dqc_func.sdc
LAYOUT_DIR ?= build/layout
PNR_THREADS ?= 4
# A revision byte here builds the spare cells and the revision's read legs at placement. A pin table gives every
# signal pin the place that it has in an earlier layout, and PDN_REINFORCED = 1 adds M8 straps between the
# existing ones and a denser grid over the alpha pair.
SPARE_REVISION ?=
PIN_TABLE ?=
PDN_REINFORCED ?=
# POWER_RECOVERY = 1 offers the RVT cells to the layout and runs the power recovery step after timing repair.
POWER_RECOVERY ?=
# PLACE_DENSITY sets the placement's target density in place of its own 0.55.
PLACE_DENSITY ?=
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
  FUNC_SDC=$(abspath $(FUNC_SDC)) PNR_THREADS=$(PNR_THREADS) PNR_HOOK=$(PNR_HOOK) SPARE_REVISION=$(SPARE_REVISION) \
  PIN_TABLE=$(if $(PIN_TABLE),$(abspath $(PIN_TABLE))) PDN_REINFORCED=$(PDN_REINFORCED) \
  POWER_RECOVERY=$(POWER_RECOVERY) PLACE_DENSITY=$(PLACE_DENSITY)
CHECK_ENV = FLOW_HOME=$(FLOW_HOME) FLOORPLAN_DEF=$(LAYOUT_DIR)/2_floorplan.def PLACED_DEF=$(LAYOUT_DIR)/3_place.def \
  SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.txt

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FUNC_SDC) flow/setup.tcl flow/floorplan.cfg flow/floorplan.tcl flow/pins.tcl \
  flow/pins_table.tcl flow/scan.tcl flow/pdn.tcl $(PIN_TABLE) $(PNR_HOOK)
PLACE_INPUTS = $(LAYOUT_DIR)/2_floorplan.odb $(FUNC_SDC) flow/setup.tcl flow/floorplan.cfg flow/pins.tcl flow/scan.tcl \
  flow/place.tcl flow/spare_place.tcl flow/spare_cells.tcl flow/spare_grid.py $(PNR_HOOK)

.PHONY: floorplan place place-paths layout-picture check-floorplan test-check-floorplan layout-inputs

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
layout-picture: $(LAYOUT_DIR)/3_place.png

# A stage runs again only when the content of one of its inputs, or a tool's version, changes. Each .inputs file
# holds their checksums and is rewritten only when they differ.
$(LAYOUT_DIR)/2_floorplan.inputs: layout-inputs $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; echo "core period $(CORE_PERIOD_PS) ps, pin table $(PIN_TABLE), grid $(PDN_REINFORCED)"; \
	  $(if $(POWER_RECOVERY),echo "power recovery $(POWER_RECOVERY)";) \
	  sha256sum $(FLOORPLAN_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/3_place.inputs: $(LAYOUT_DIR)/2_floorplan.odb layout-inputs
	@{ echo "$(TOOL_VERSIONS)"; echo "core period $(CORE_PERIOD_PS) ps, spare revision $(SPARE_REVISION)"; \
	  $(if $(POWER_RECOVERY),echo "power recovery $(POWER_RECOVERY)";) $(if $(PLACE_DENSITY),echo "density $(PLACE_DENSITY)";) \
	  sha256sum $(PLACE_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/2_floorplan.inputs
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	@echo "floorplan: $(LAYOUT_DIR)/2_floorplan.log"
	@$(LAYOUT_ENV) $(PNR) -exit flow/floorplan.tcl > $(LAYOUT_DIR)/2_floorplan.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/2_floorplan.log; exit 1; }
	@grep -E '^(OUTLINE|BAND|MACRO|SCAN)' $(LAYOUT_DIR)/2_floorplan.log

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.inputs
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	@echo "place: $(LAYOUT_DIR)/3_place.log"
	@$(LAYOUT_ENV) $(PNR) -exit flow/place.tcl > $(LAYOUT_DIR)/3_place.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/3_place.log; exit 1; }
	@head -3 $(LAYOUT_DIR)/3_place.rpt

# PICTURE AND CHECKS
$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(LAYOUT_DIR)/3_place.def LAYOUT_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# The worst path of each class and the histogram of clk endpoint slack at placement, for the run records.
place-paths: $(LAYOUT_DIR)/3_place.odb flow/place_paths.tcl
	@$(LAYOUT_ENV) $(PNR) -exit flow/place_paths.tcl > $(LAYOUT_DIR)/3_place_paths.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/3_place_paths.log; exit 1; }
	@cat $(LAYOUT_DIR)/3_place_paths.rpt

check-floorplan: $(LAYOUT_DIR)/3_place.odb
	$(CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

test-check-floorplan: $(LAYOUT_DIR)/3_place.odb
	$(CHECK_ENV) $(OPENROAD) -no_init -exit tests/check_floorplan_bad_pin.tcl
