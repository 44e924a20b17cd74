# RELEASE 1.3 METAL-ONLY STAGE
# Release 1.3 is release 1.2 with ERROR.ALPHA_ORDER and revision 04, made by wiring alone on the routed layout of
# release 1.2. Its sources are those of release 1.2 with one more patch. The stage reconnects pins of cells that
# stand in the layout, spares among them, from the edit list in eco/, and routes only the nets that the edits
# touch. The rest is this Makefile again with BUILD and DESIGN pointed at the copy.
METAL_DIR := build/metal
METAL_PATCHES := $(SPARE_PATCHES) eco/alpha_order.patch
METAL_EDITS := eco/alpha_order.edits
METAL_DESIGN := $(METAL_DIR)/design.json
METAL_CONFIG := signoff/hornsea_dqc_metal.toml
METAL_LAYOUT := $(METAL_DIR)/layout
METAL_SYNTH_NETLIST := $(METAL_DIR)/synth/$(TOP).v
METAL_CHECKS_DIR := $(METAL_DIR)/checks
METAL_SIGNOFF_DIR := build/signoff/hornsea_dqc_metal
METAL_FINAL_INPUTS = $(METAL_LAYOUT)/9_metal.odb flow/final.tcl $(EXTRACTION_RULES) $(BACKEND_SETUP)
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_DIR) DESIGN=$(METAL_DESIGN) CONFIG=$(METAL_CONFIG) \
  CHECKS_DIR=$(METAL_CHECKS_DIR) SIGNOFF_DIR=$(METAL_SIGNOFF_DIR) POWER_CONFIG=$(METAL_CONFIG) \
  FINAL_INPUTS="$(METAL_FINAL_INPUTS)" SCAN_CHAINS=$(SPARE_LAYOUT)/scan_chains.txt REVISION=0x04 \
  SPARE_COVERAGE_ARGS="--used $(METAL_LAYOUT)/metal.json --report-bounds" \
  LAYOUT_CHECKS="check-revision check-spare-coverage check-frozen-except" LAYOUT_CHECK_TESTS="$(STAGE_CHECK_TESTS) $(METAL_CHECK_TESTS)"

.PHONY: metal-src metal-synth metal-stage metal-final metal-picture metal-checks metal-test-checks metal-idle metal-power-reference metal-power-breakdown metal-leakage \
  metal-handoff metal-handoff-check

ifeq ($(BUILD),build)

$(METAL_DIR)/src.inputs: FORCE
	$(call stamp,$(METAL_PATCHES) $(shell find $(ECO_SOURCES) -type f | sort),)

$(METAL_DESIGN): $(METAL_DIR)/src.inputs
	$(call patch_sources,$(METAL_DIR),$(METAL_PATCHES))

metal-src: $(METAL_DESIGN)

metal-synth: $(METAL_DESIGN)
	@$(METAL_MAKE) synth

# METAL-ONLY STAGE
# The stage reads the routed database of release 1.2 and the edit list, and checks its netlist against the
# resynthesized one by simulation before routing.
METAL_INPUTS = $(SPARE_LAYOUT)/8_spare.odb $(SPARE_LAYOUT)/8_spare.spef $(METAL_EDITS) $(METAL_SYNTH_NETLIST) flow/metal.tcl \
  flow/metal_check.py flow/shift_scenes.tcl \
  flow/patch_dump.tcl flow/patch_cones.py flow/patch_settings.json $(EXTRACTION_RULES) $(BACKEND_SETUP)

# The final stages of release 1.2 come first, since sign-off holds this layout to their DEF.
$(METAL_LAYOUT)/9_metal.inputs: spare-final metal-synth
	$(call content_stamp,$(METAL_INPUTS))

$(METAL_LAYOUT)/9_metal.odb: $(METAL_LAYOUT)/9_metal.inputs
	$(call run_stage,$(METAL_LAYOUT)/9_dump.log,flow/patch_dump.tcl,LAYOUT_DIR=$(abspath $(METAL_LAYOUT)) \
	  DUMP_NETLIST=$(abspath $(METAL_SYNTH_NETLIST)) DUMP_OUTPUT=$(abspath $(METAL_LAYOUT))/new.tsv)
	$(call run_stage,$(METAL_LAYOUT)/9_metal.log,flow/metal.tcl,LAYOUT_DIR=$(abspath $(METAL_LAYOUT)) \
	  METAL_BASE_DIR=$(abspath $(SPARE_LAYOUT)) METAL_EDITS=$(abspath $(METAL_EDITS)))
	@grep -E '^(metal|nets changed by|patch check|router violations)' $(METAL_LAYOUT)/9_metal.log
	ln -sfn 9_metal.odb $(METAL_LAYOUT)/6_eco.odb

metal-stage: $(METAL_LAYOUT)/9_metal.odb

# FINAL STAGES, CHECKS AND HAND-OFF OF THE RELEASE 1.3 LAYOUT
metal-final: metal-stage metal-synth
	@$(METAL_MAKE) final

# The used and free spare cells over the layout, for the run records.
metal-picture: metal-final
	@QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(METAL_LAYOUT)/final.def \
	  LAYOUT_PNG=$(METAL_LAYOUT)/final_spare.png METAL_SUMMARY=$(METAL_LAYOUT)/metal.json LAYOUT_RESOLUTION=0.3 \
	  $(OPENROAD) -no_init -exit flow/picture_spare.tcl > $(METAL_LAYOUT)/final_spare.log 2>&1 \
	  || { tail -20 $(METAL_LAYOUT)/final_spare.log; exit 1; }

metal-checks: metal-final
	@$(METAL_MAKE) checks

# The own checks' bad-input tests on this layout.
metal-test-checks: metal-final
	@$(METAL_MAKE) test-checks

# The idle check alone, whose activity files the power breakdown of release 1.4 starts from.
metal-idle: metal-final
	@$(METAL_MAKE) check-idle-ratio

# Release 1.3 under the power window of release 1.4: sign-off's power and drop checks on its layout, and the
# breakdown of that power.
METAL_REFERENCE_DIR := build/signoff/lp_reference

metal-power-reference: metal-final
	signoff run signoff/hornsea_dqc_lp_reference.toml --only power,ir -j $(SIGNOFF_CORES) --out $(METAL_REFERENCE_DIR)

metal-power-breakdown: metal-final
	@$(METAL_MAKE) power-breakdown POWER_SIGNOFF_DIR=$(METAL_REFERENCE_DIR)

metal-leakage: metal-final
	@$(METAL_MAKE) check-leakage

metal-handoff: metal-final
	@$(METAL_MAKE) handoff HANDOFF_DIR=$(METAL_DIR)/handoff $(if $(RUN),RUN=$(RUN))

metal-handoff-check:
	@$(METAL_MAKE) handoff-check HANDOFF_DIR=$(METAL_DIR)/handoff HANDOFF_CHECK_DIR=$(METAL_CHECKS_DIR)/handoff

endif
