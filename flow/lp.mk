# RELEASE 1.4, THE POWER-RECOVERED 1.06 GHZ BUILD
# Release 1.4 is the release 1.3 function built again from RTL at 943 ps with its power cut, in the outline and
# with the pins and power pins of release 1.3. Its sources are those of release 1.3 with the release's own
# patches applied after the released ones: the ID, then the power changes. The spare clusters and the revision's
# read legs go in at placement, as in release 2.0, and release 1.3's power grid is kept as it stands.
LP_DIR ?= build/lp
LP_PATCHES := $(METAL_PATCHES) eco/lp_id.patch eco/lp_power.patch eco/lp_gating.patch eco/lp_multiplier.patch
LP_DESIGN := $(LP_DIR)/design.json
LP_CONFIG := signoff/hornsea_dqc_lp.toml
LP_LAYOUT := $(LP_DIR)/layout
LP_CHECKS_DIR := $(LP_DIR)/checks
LP_SIGNOFF_DIR := build/signoff/hornsea_dqc_lp
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) DESIGN=$(LP_DESIGN) CONFIG=$(LP_CONFIG) \
  CHECKS_DIR=$(LP_CHECKS_DIR) SIGNOFF_DIR=$(LP_SIGNOFF_DIR) POWER_CONFIG=$(LP_CONFIG) \
  SCAN_CHAINS=$(LP_LAYOUT)/scan_chains.txt REVISION=0x06 SPARE_REVISION=0x06 PIN_TABLE=$(FAST_PIN_TABLE) \
  POWER_RECOVERY=1 PLACE_DENSITY=0.70 IR_VDD_LIMIT_MV=16.7 IR_VSS_LIMIT_MV=14.6 IDLE_LOAD_LIMIT_MW=24.5 IDLE_LIMIT_MW=2.60 \
  LAYOUT_CHECKS="check-revision check-spare-coverage check-ir-pitch" \
  LAYOUT_CHECK_TESTS="tests/revision_check_bad.sh tests/spare_coverage_bad.sh"

.PHONY: lp-src lp-synth lp-place lp-place-paths lp-cts lp-check-floorplan lp-early lp-final lp-checks lp-test-checks \
  lp-lef-compare lp-handoff lp-handoff-check lp-picture lp-idle lp-power-breakdown

ifeq ($(BUILD),build)

$(LP_DIR)/src.inputs: FORCE
	$(call stamp,$(LP_PATCHES) $(shell find $(ECO_SOURCES) -type f | sort),)

$(LP_DESIGN): $(LP_DIR)/src.inputs
	$(call patch_sources,$(LP_DIR),$(LP_PATCHES))

lp-src: $(LP_DESIGN)

lp-synth: $(LP_DESIGN)
	@$(LP_MAKE) synth

lp-place: $(LP_DESIGN)
	@$(LP_MAKE) place

lp-place-paths: lp-place
	@$(LP_MAKE) place-paths

lp-cts: $(LP_DESIGN)
	@$(LP_MAKE) cts

lp-check-floorplan: lp-place
	@$(LP_MAKE) check-floorplan

lp-early: lp-place
	signoff run $(LP_CONFIG) --early $(LP_LAYOUT)/3_place.def -j $(THREADS) --out build/signoff/lp_early

lp-final: $(LP_DESIGN)
	@$(LP_MAKE) final

# The own checks, the floorplan check, and the abstract against release 1.3's: footprint and signal pins equal,
# power pins kept.
lp-checks: lp-final metal-final
	@status=0; $(LP_MAKE) checks || status=1; $(LP_MAKE) check-floorplan || status=1; \
	$(MAKE) --no-print-directory lp-lef-compare || status=1; \
	[ $$status -eq 0 ]

lp-lef-compare:
	@python3 scripts/lef_compare.py --reference $(METAL_LAYOUT)/final.lef --lef $(LP_LAYOUT)/final.lef --macro $(TOP)

lp-idle: lp-final
	@$(LP_MAKE) check-idle-ratio

# Power by class and unit from the last whole sign-off run of the build and the activity of its last idle check.
lp-power-breakdown: lp-final
	@$(LP_MAKE) power-breakdown

lp-test-checks: lp-final
	@$(LP_MAKE) test-checks

lp-handoff: lp-final
	@$(LP_MAKE) handoff HANDOFF_DIR=$(LP_DIR)/handoff $(if $(RUN),RUN=$(RUN))

lp-handoff-check:
	@$(LP_MAKE) handoff-check HANDOFF_DIR=$(LP_DIR)/handoff HANDOFF_CHECK_DIR=$(LP_CHECKS_DIR)/handoff

# The layout's cells with its M7 wiring over them, for the README.
lp-picture: lp-final
	@QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(LP_LAYOUT)/final.def LAYOUT_LAYERS=M7 \
	  LAYOUT_RESOLUTION=0.2 LAYOUT_PNG=$(LP_LAYOUT)/final_wires.png $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(LP_LAYOUT)/final_wires.log 2>&1 || { tail -20 $(LP_LAYOUT)/final_wires.log; exit 1; }

endif
