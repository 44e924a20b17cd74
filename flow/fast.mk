# RELEASE 2.0, THE 1.2 GHZ GRADE
# The grade is the release 1.3 function built again from RTL at 833 ps, in the outline and with the pins of
# release 1.3. Its sources are those of release 1.3 with the grade's own patches applied after the released ones,
# and the whole flow is this Makefile again with BUILD and DESIGN pointed at the copy. The spare clusters and the
# revision's read legs go in at placement.
FAST_DIR := build/fast
FAST_PATCHES := $(METAL_PATCHES) eco/fast_grade.patch
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_CONFIG := signoff/hornsea_dqc_fast.toml
FAST_LAYOUT := $(FAST_DIR)/layout
FAST_CHECKS_DIR := $(FAST_DIR)/checks
FAST_SIGNOFF_DIR := build/signoff/hornsea_dqc_fast
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_DIR) DESIGN=$(FAST_DESIGN) CONFIG=$(FAST_CONFIG) \
  CHECKS_DIR=$(FAST_CHECKS_DIR) SIGNOFF_DIR=$(FAST_SIGNOFF_DIR) POWER_CONFIG=$(FAST_CONFIG) \
  SCAN_CHAINS=$(FAST_LAYOUT)/scan_chains.txt REVISION=0x05 SPARE_REVISION=0x05 \
  LAYOUT_CHECKS="check-revision check-spare-coverage" LAYOUT_CHECK_TESTS="tests/revision_check_bad.sh tests/spare_coverage_bad.sh"

.PHONY: fast-src fast-synth fast-place fast-place-paths fast-rest-idle fast-final fast-checks fast-test-checks fast-handoff fast-handoff-check \
  fast-early

ifeq ($(BUILD),build)

$(FAST_DIR)/src.inputs: FORCE
	$(call stamp,$(FAST_PATCHES) $(shell find $(ECO_SOURCES) -type f | sort),)

$(FAST_DESIGN): $(FAST_DIR)/src.inputs
	$(call patch_sources,$(FAST_DIR),$(FAST_PATCHES))

fast-src: $(FAST_DESIGN)

fast-synth: $(FAST_DESIGN)
	@$(FAST_MAKE) synth

fast-place: $(FAST_DESIGN)
	@$(FAST_MAKE) place

fast-place-paths: fast-place
	@$(FAST_MAKE) place-paths

fast-early: fast-place
	signoff run $(FAST_CONFIG) --early $(FAST_LAYOUT)/3_place.def -j $(THREADS) --out build/signoff/fast_early

fast-final: $(FAST_DESIGN)
	@$(FAST_MAKE) final

fast-checks: fast-final
	@$(FAST_MAKE) checks

fast-test-checks: fast-final
	@$(FAST_MAKE) test-checks

fast-handoff: fast-final
	@$(FAST_MAKE) handoff HANDOFF_DIR=$(FAST_DIR)/handoff $(if $(RUN),RUN=$(RUN))

fast-handoff-check:
	@$(FAST_MAKE) handoff-check HANDOFF_DIR=$(FAST_DIR)/handoff HANDOFF_CHECK_DIR=$(FAST_CHECKS_DIR)/handoff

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
	  CHECKS_DIR=$(REST_DIR)/checks SPARE_REVISION=0x05 final check-idle-ratio

endif
