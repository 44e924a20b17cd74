# RELEASE 2.0, THE 1.2 GHZ GRADE
# The grade is the release 1.3 function built again from RTL at 833 ps, in the outline and with the pins of
# release 1.3. Its sources are those of release 1.3 with the grade's own patches applied after the released ones,
# and the whole flow is this Makefile again with BUILD and DESIGN pointed at the copy. The spare clusters and the
# revision's read legs go in at placement. Its grid has M8 straps between release 1.3's and a denser grid over the
# alpha pair, and the own drop check holds VDD to 16.7 mV and VSS to 14.6 mV.
FAST_DIR := build/fast
FAST_PATCHES := $(METAL_PATCHES) eco/fast_grade.patch
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_CONFIG := signoff/hornsea_dqc_fast.toml
FAST_LAYOUT := $(FAST_DIR)/layout
FAST_CHECKS_DIR := $(FAST_DIR)/checks
FAST_SIGNOFF_DIR := build/signoff/hornsea_dqc_fast
# The grade keeps release 1.3's pins. make fast-pin-table writes the table again from release 1.3's final DEF,
# and sign-off's frozen check holds the grade's layout to that DEF.
FAST_PIN_TABLE := flow/pins_release_1_3.txt
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_DIR) DESIGN=$(FAST_DESIGN) CONFIG=$(FAST_CONFIG) \
  CHECKS_DIR=$(FAST_CHECKS_DIR) SIGNOFF_DIR=$(FAST_SIGNOFF_DIR) POWER_CONFIG=$(FAST_CONFIG) \
  SCAN_CHAINS=$(FAST_LAYOUT)/scan_chains.txt REVISION=0x05 SPARE_REVISION=0x05 PIN_TABLE=$(FAST_PIN_TABLE) \
  PDN_REINFORCED=1 IR_VDD_LIMIT_MV=16.7 IR_VSS_LIMIT_MV=14.6 \
  LAYOUT_CHECKS="check-revision check-spare-coverage check-ir-pitch" \
  LAYOUT_CHECK_TESTS="tests/revision_check_bad.sh tests/spare_coverage_bad.sh"

.PHONY: fast-check-floorplan fast-picture fast-src fast-pin-table fast-synth fast-place fast-place-paths fast-rest-idle fast-lef-compare fast-final fast-checks fast-test-checks fast-handoff fast-handoff-check \
  fast-early

ifeq ($(BUILD),build)

$(FAST_DIR)/src.inputs: FORCE
	$(call stamp,$(FAST_PATCHES) $(shell find $(ECO_SOURCES) -type f | sort),)

$(FAST_DESIGN): $(FAST_DIR)/src.inputs
	$(call patch_sources,$(FAST_DIR),$(FAST_PATCHES))

fast-src: $(FAST_DESIGN)

fast-pin-table: metal-final
	python3 scripts/pin_table.py --def $(METAL_LAYOUT)/final.def --label "the final DEF of release 1.3" \
	  --output $(FAST_PIN_TABLE)

fast-synth: $(FAST_DESIGN)
	@$(FAST_MAKE) synth

fast-place: $(FAST_DESIGN)
	@$(FAST_MAKE) place

fast-place-paths: fast-place
	@$(FAST_MAKE) place-paths

fast-check-floorplan: fast-place
	@$(FAST_MAKE) check-floorplan

fast-early: fast-place
	signoff run $(FAST_CONFIG) --early $(FAST_LAYOUT)/3_place.def -j $(THREADS) --out build/signoff/fast_early

fast-final: $(FAST_DESIGN)
	@$(FAST_MAKE) final

# The own checks, the floorplan check, and the abstract against release 1.3's: footprint and signal pins equal,
# power pins kept.
fast-checks: fast-final metal-final
	@status=0; $(FAST_MAKE) checks || status=1; $(FAST_MAKE) check-floorplan || status=1; \
	$(MAKE) --no-print-directory fast-lef-compare || status=1; \
	[ $$status -eq 0 ]

fast-lef-compare:
	@python3 scripts/lef_compare.py --reference $(METAL_LAYOUT)/final.lef --lef $(FAST_LAYOUT)/final.lef --macro $(TOP)

fast-test-checks: fast-final
	@$(FAST_MAKE) test-checks

fast-handoff: fast-final
	@$(FAST_MAKE) handoff HANDOFF_DIR=$(FAST_DIR)/handoff $(if $(RUN),RUN=$(RUN))

fast-handoff-check:
	@$(FAST_MAKE) handoff-check HANDOFF_DIR=$(FAST_DIR)/handoff HANDOFF_CHECK_DIR=$(FAST_CHECKS_DIR)/handoff

# The grade's cells with its M7 wiring over them, for the README.
fast-picture: fast-final
	@QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(FAST_LAYOUT)/final.def LAYOUT_LAYERS=M7 \
	  LAYOUT_RESOLUTION=0.2 LAYOUT_PNG=$(FAST_LAYOUT)/final_wires.png $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(FAST_LAYOUT)/final_wires.log 2>&1 || { tail -20 $(FAST_LAYOUT)/final_wires.log; exit 1; }

# IDLE POWER OF THE FRAME COUNTER THAT NEVER RESTS
# The mutant is free at the ports and costs only idle power, so the grade is built once more with it and the idle
# check is run on that layout. It stays out of make signoff.
REST_DIR := build/fast_rest
REST_PATCHES := $(FAST_PATCHES) tests/cases/mutants/frame_counter_rest.patch
REST_DESIGN := $(REST_DIR)/design.json

$(REST_DIR)/src.inputs: FORCE
	$(call stamp,$(REST_PATCHES) $(shell find $(ECO_SOURCES) -type f | sort),)

$(REST_DESIGN): $(REST_DIR)/src.inputs
	$(call patch_sources,$(REST_DIR),$(REST_PATCHES))

fast-rest-idle: $(REST_DESIGN)
	@$(MAKE) --no-print-directory BUILD=$(REST_DIR) DESIGN=$(REST_DESIGN) CONFIG=$(FAST_CONFIG) \
	  CHECKS_DIR=$(REST_DIR)/checks SPARE_REVISION=0x05 PIN_TABLE=$(FAST_PIN_TABLE) PDN_REINFORCED=1 final check-idle-ratio

endif
