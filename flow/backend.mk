# LAYOUT FROM THE CLOCK TREE TO GDS
# PNR names the place-and-route binary (tools/tools.mk). OPENROAD draws the picture, and KLayout streams the GDS.
FUNC_SDC ?= constraints/hornsea_dqc_func.sdc
SHIFT_SDC ?= constraints/hornsea_dqc_shift.sdc
LAYOUT_DIR ?= build/layout
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON_EXE ?= python3
MACROS ?= fakeram_256x128 fakeram7_256x32 fakeram7_128x64
TOP ?= hornsea_dqc
BACKEND_THREADS ?= 8
# CLOCK_ROOT_BUFFER sets the root buffer of the clock trees in place of BUFx24.
CLOCK_ROOT_BUFFER ?=

BACKEND_ENV = FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
  SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
  PNR_THREADS=$(or $(BACKEND_THREADS),$(THREADS),4) PNR_HOOK=$(PNR_HOOK) POWER_RECOVERY=$(POWER_RECOVERY) \
  CLOCK_ROOT_BUFFER=$(CLOCK_ROOT_BUFFER)
BACKEND_SETUP = $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/floorplan.cfg $(PNR_HOOK)

CTS_INPUTS = $(LAYOUT_DIR)/3_place.odb flow/cts.tcl $(BACKEND_SETUP)
EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
ROUTE_INPUTS = $(LAYOUT_DIR)/4_cts.odb flow/route.tcl $(EXTRACTION_RULES) $(BACKEND_SETUP)
ECO_INPUTS = $(LAYOUT_DIR)/5_route.odb flow/eco.tcl $(EXTRACTION_RULES) $(BACKEND_SETUP) \
  $(if $(POWER_RECOVERY),flow/power_recovery.tcl)
FINAL_INPUTS = $(LAYOUT_DIR)/6_eco.odb flow/final.tcl $(EXTRACTION_RULES) $(BACKEND_SETUP)
VIEW_INPUTS = $(LAYOUT_DIR)/final_SS.spef $(LAYOUT_DIR)/final_FF.spef $(FINAL_INPUTS)

GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
ifneq ($(POWER_RECOVERY),)
GDS_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
GDS_CELLS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
endif
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_INPUTS = $(LAYOUT_DIR)/final.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_TECH)
PICTURE_INPUTS = $(LAYOUT_DIR)/final.def flow/picture.tcl
UNITS_PICTURE_INPUTS = $(LAYOUT_DIR)/final.def flow/picture_units.tcl

.PHONY: cts route eco final views gds picture picture-units backend-inputs

cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/6_eco.odb
views: $(LAYOUT_DIR)/final_slow.lib $(LAYOUT_DIR)/final_fast.lib
gds: $(LAYOUT_DIR)/final.gds
picture: $(LAYOUT_DIR)/final.png
picture-units: $(LAYOUT_DIR)/final_units.png
final: $(LAYOUT_DIR)/final.def views gds picture picture-units

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs, or a tool's version, changes. Each .inputs file
# holds their checksums and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; echo "core period $(CORE_PERIOD_PS) ps"; \
	  $(if $(POWER_RECOVERY),echo "power recovery $(POWER_RECOVERY)";) \
	  $(if $(CLOCK_ROOT_BUFFER),echo "clock root buffer $(CLOCK_ROOT_BUFFER)";) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(LAYOUT_DIR)/4_cts.inputs: $(CTS_INPUTS) backend-inputs
	$(call content_stamp,$(CTS_INPUTS))

$(LAYOUT_DIR)/5_route.inputs: $(ROUTE_INPUTS) backend-inputs
	$(call content_stamp,$(ROUTE_INPUTS))

$(LAYOUT_DIR)/6_eco.inputs: $(ECO_INPUTS) backend-inputs
	$(call content_stamp,$(ECO_INPUTS))

$(LAYOUT_DIR)/final.inputs: $(FINAL_INPUTS) backend-inputs
	$(call content_stamp,$(FINAL_INPUTS))

$(LAYOUT_DIR)/final_views.inputs: $(VIEW_INPUTS) backend-inputs
	$(call content_stamp,$(VIEW_INPUTS))

$(LAYOUT_DIR)/final_gds.inputs: $(GDS_INPUTS) backend-inputs
	$(call content_stamp,$(GDS_INPUTS))

$(LAYOUT_DIR)/final_png.inputs: $(PICTURE_INPUTS) backend-inputs
	$(call content_stamp,$(PICTURE_INPUTS))

$(LAYOUT_DIR)/final_units_png.inputs: $(UNITS_PICTURE_INPUTS) backend-inputs
	$(call content_stamp,$(UNITS_PICTURE_INPUTS))

backend-inputs:

# STAGES
# run_stage LOG SCRIPT [ENV]: runs one stage of the flow, keeps its log, and prints its figures.
define run_stage
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	@echo "$(notdir $(1)): $(1)"
	@$(BACKEND_ENV) $(3) $(PNR) -exit $(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }
	@grep -E '^(scene slacks|worst slack|tns|Design area|scan_en:|clock gates:|macro clock|router violations|nets changed|ECO start|hold buffers|parasitics:)' $(1) | tail -16 || true
endef

$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.def &: $(LAYOUT_DIR)/4_cts.inputs
	$(call run_stage,$(LAYOUT_DIR)/4_cts.log,flow/cts.tcl)

$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def &: $(LAYOUT_DIR)/5_route.inputs
	$(call run_stage,$(LAYOUT_DIR)/5_route.log,flow/route.tcl)

$(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/6_eco.def &: $(LAYOUT_DIR)/6_eco.inputs
	$(call run_stage,$(LAYOUT_DIR)/6_eco.log,flow/eco.tcl)

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.lef $(LAYOUT_DIR)/final_SS.spef \
  $(LAYOUT_DIR)/final_FF.spef $(LAYOUT_DIR)/final_func.sdc $(LAYOUT_DIR)/final_shift.sdc &: $(LAYOUT_DIR)/final.inputs
	$(call run_stage,$(LAYOUT_DIR)/final.log,flow/final.tcl)

# Each corner's timing view is written in a session that holds that corner alone.
$(LAYOUT_DIR)/final_slow.lib $(LAYOUT_DIR)/final_fast.lib &: $(LAYOUT_DIR)/final_views.inputs
	$(call run_stage,$(LAYOUT_DIR)/final_slow.log,flow/final.tcl,VIEW_CORNER=slow PNR_CORNERS=slow)
	$(call run_stage,$(LAYOUT_DIR)/final_fast.log,flow/final.tcl,VIEW_CORNER=fast PNR_CORNERS=fast)

# GDS AND PICTURE
# The SRAM macros have no layout in the kit and stay empty cells.
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final_gds.inputs
	@echo "gds: $(LAYOUT_DIR)/final_gds.log"
	@$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/final.def --top $(TOP) --tech $(GDS_TECH) --lef $(GDS_LEFS) \
	  --gds $(GDS_CELLS) --empty 'fakeram.*' --output $@ > $(LAYOUT_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/final_gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/final_gds.log

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final_png.inputs
	@QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(LAYOUT_DIR)/final.def LAYOUT_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/final_png.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/final_png.log; exit 1; }

# The cells shaded by unit. Synthesis flattens the design, so logic cells take the unit of the named cells that
# they connect to.
$(LAYOUT_DIR)/final_units.png: $(LAYOUT_DIR)/final_units_png.inputs
	@QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(LAYOUT_DIR)/final.def LAYOUT_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/picture_units.tcl > $(LAYOUT_DIR)/final_units.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/final_units.log; exit 1; }
	@grep -A8 '^unit ' $(LAYOUT_DIR)/final_units.log

# CORRELATION WITH SIGN-OFF
# The flow's reading of the routed layout against sign-off's, endpoint by endpoint and worst against worst, in
# both modes, after a sign-off run of the same layout. The bounds are those of the plan: 2% of the mode's clock
# period for setup and 3 ps for hold.
# The layout is read as sign-off judged it, so this target checks its inputs and never rebuilds them: an ECO's
# layout has no rules for its earlier stages, and make would start them again from the floorplan.
SIGNOFF_DIR ?= build/signoff/hornsea_dqc
CORRELATE_DIR ?= $(LAYOUT_DIR)/correlation
SHIFT_PERIOD_NS = $(shell awk '$$1 == "create_clock" && $$3 == "clk" { print $$5 / 1000 }' $(SHIFT_SDC))
CORRELATE_INPUTS = $(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/final_SS.spef $(LAYOUT_DIR)/final_FF.spef \
  $(SIGNOFF_DIR)/parasitics/SS.spef $(SIGNOFF_DIR)/parasitics/FF.spef
CORRELATE_REPORTS = func:setup=$(SIGNOFF_DIR)/timing/func/SS/setup.rpt func:hold=$(SIGNOFF_DIR)/timing/func/FF/hold.rpt \
  shift:setup=$(SIGNOFF_DIR)/timing/shift/SS/setup.rpt shift:hold=$(SIGNOFF_DIR)/timing/shift/FF/hold.rpt

.PHONY: correlate
correlate:
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	@for file in $(CORRELATE_INPUTS); do [ -r $$file ] || { echo "correlate: cannot read $$file"; exit 1; }; done
	@mkdir -p $(CORRELATE_DIR)
	@$(BACKEND_ENV) CORRELATE_DB=$(abspath $(LAYOUT_DIR)/6_eco.odb) CORRELATE_DIR=$(abspath $(CORRELATE_DIR)) \
	  CORRELATE_FLOW_SS_SPEF=$(abspath $(LAYOUT_DIR)/final_SS.spef) CORRELATE_FLOW_FF_SPEF=$(abspath $(LAYOUT_DIR)/final_FF.spef) \
	  CORRELATE_SIGNOFF_SS_SPEF=$(abspath $(SIGNOFF_DIR)/parasitics/SS.spef) \
	  CORRELATE_SIGNOFF_FF_SPEF=$(abspath $(SIGNOFF_DIR)/parasitics/FF.spef) \
	  $(PNR) -exit flow/correlate.tcl > $(CORRELATE_DIR)/correlate.log 2>&1 || { tail -20 $(CORRELATE_DIR)/correlate.log; exit 1; }
	@grep -E '^(scene slacks|scan links)' $(CORRELATE_DIR)/correlate.log
	@python3 scripts/correlation_table.py $(CORRELATE_DIR)/endpoints.tsv $(addprefix --report ,$(CORRELATE_REPORTS)) \
	  --bound func:setup=$(shell awk 'BEGIN { print $(PERIOD_NS) * 20 }') --bound func:hold=3 \
	  --bound shift:setup=$(shell awk 'BEGIN { print $(SHIFT_PERIOD_NS) * 20 }') --bound shift:hold=3 \
	  > $(CORRELATE_DIR)/table.tsv; status=$$?; grep -E '^(func|shift) (setup|hold):|^correlation' $(CORRELATE_DIR)/table.tsv; \
	  exit $$status
