# RELEASE 1.2 SPARE STAGE
# Release 1.2 is release 1.1 with the ID's revision byte read from tie cells. Its sources are a copy with the
# patches of eco/ applied in order: release 1.1's, the bench's directed run for the inverse multiplier's carry, and
# the revision's. The spare stage puts spare clusters and the revision's tie cells and read legs
# into the routed layout of release 1.1, which flow/patch.mk builds in build/eco/layout, and the rest is this
# Makefile again with BUILD and DESIGN pointed at the copy.
SPARE_DIR := build/spare
SPARE_PATCHES := eco/stall_cycles.patch eco/bench_inverse_carry.patch eco/revision.patch
SPARE_DESIGN := $(SPARE_DIR)/design.json
SPARE_CONFIG := signoff/hornsea_dqc_spare.toml
SPARE_LAYOUT := $(SPARE_DIR)/layout
SPARE_SYNTH_NETLIST := $(SPARE_DIR)/synth/$(TOP).v
SPARE_CHECKS_DIR := $(SPARE_DIR)/checks
SPARE_SIGNOFF_DIR := build/signoff/hornsea_dqc_spare
SPARE_FINAL_INPUTS = $(SPARE_LAYOUT)/8_spare.odb flow/final.tcl $(EXTRACTION_RULES) $(BACKEND_SETUP)
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_DIR) DESIGN=$(SPARE_DESIGN) CONFIG=$(SPARE_CONFIG) \
  CHECKS_DIR=$(SPARE_CHECKS_DIR) SIGNOFF_DIR=$(SPARE_SIGNOFF_DIR) POWER_CONFIG=$(SPARE_CONFIG) \
  FINAL_INPUTS="$(SPARE_FINAL_INPUTS)" SCAN_CHAINS=$(SPARE_LAYOUT)/scan_chains.txt \
  LAYOUT_CHECKS="check-revision check-spare-coverage check-frozen-except" LAYOUT_CHECK_TESTS="$(STAGE_CHECK_TESTS)"

.PHONY: spare-src spare-synth spare-stage spare-final spare-picture spare-checks spare-leakage spare-handoff spare-handoff-check

# Only the project's main build holds these rules, so that the builds of the copies never rebuild their inputs.
ifeq ($(BUILD),build)

# PATCHED SOURCES
# patch_sources DIR, PATCHES: a copy of the sources in DIR/src with the patches applied in order, and
# DIR/design.json naming its files there, except the SDC and the documents.
define patch_sources
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r $(ECO_SOURCES) $(1)/src/
	for patch in $(2); do patch -d $(1)/src -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = lambda f: sys.argv[2] + "/" + f; \
	  d["files"] = [p(f) for f in d["files"]]; d["model"] = p(d["model"]); \
	  d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; \
	  d["inc"] = [p(f) for f in d["inc"]]; d["bench"]["inc"] = [p(f) for f in d["bench"]["inc"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(1)/src/design.json $(1)/src $(1)/design.json
endef

$(SPARE_DIR)/src.inputs: FORCE
	$(call stamp,$(SPARE_PATCHES) $(shell find $(ECO_SOURCES) -type f | sort),)

$(SPARE_DESIGN): $(SPARE_DIR)/src.inputs
	$(call patch_sources,$(SPARE_DIR),$(SPARE_PATCHES))

spare-src: $(SPARE_DESIGN)

spare-synth: $(SPARE_DESIGN)
	@$(SPARE_MAKE) synth

# SPARE STAGE
# One stage on the routed layout of release 1.1. The resynthesized netlist is dumped only to check the result.
SPARE_INPUTS = $(ECO_LAYOUT)/7_patch.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/scan_chains.txt $(SPARE_SYNTH_NETLIST) \
  flow/spare.tcl flow/spare_cells.tcl flow/spare_grid.py flow/shift_scenes.tcl flow/patch_dump.tcl flow/patch_cones.py \
  flow/patch_settings.json $(EXTRACTION_RULES) $(BACKEND_SETUP)

# The final stages of release 1.1 come first, since sign-off holds this layout to their DEF.
$(SPARE_LAYOUT)/8_spare.inputs: eco-final spare-synth
	$(call content_stamp,$(SPARE_INPUTS))

$(SPARE_LAYOUT)/8_spare.odb: $(SPARE_LAYOUT)/8_spare.inputs
	$(call run_stage,$(SPARE_LAYOUT)/8_dump.log,flow/patch_dump.tcl,LAYOUT_DIR=$(abspath $(SPARE_LAYOUT)) \
	  DUMP_NETLIST=$(abspath $(SPARE_SYNTH_NETLIST)) DUMP_OUTPUT=$(abspath $(SPARE_LAYOUT))/new.tsv)
	$(call run_stage,$(SPARE_LAYOUT)/8_spare.log,flow/spare.tcl,LAYOUT_DIR=$(abspath $(SPARE_LAYOUT)) \
	  SPARE_BASE_DIR=$(abspath $(ECO_LAYOUT)))
	@grep -E '^(spare|revision|scan|hold|nets changed by)' $(SPARE_LAYOUT)/8_spare.log
	ln -sfn 8_spare.odb $(SPARE_LAYOUT)/6_eco.odb

spare-stage: $(SPARE_LAYOUT)/8_spare.odb

# FINAL STAGES, CHECKS AND HAND-OFF OF THE RELEASE 1.2 LAYOUT
spare-final: spare-stage
	@$(SPARE_MAKE) final

# The spare cells over the layout, for the run records.
spare-picture: spare-final
	@QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(SPARE_LAYOUT)/final.def LAYOUT_PNG=$(SPARE_LAYOUT)/final_spare.png \
	  $(OPENROAD) -no_init -exit flow/picture_spare.tcl > $(SPARE_LAYOUT)/final_spare.log 2>&1 \
	  || { tail -20 $(SPARE_LAYOUT)/final_spare.log; exit 1; }

spare-checks: spare-final
	@$(SPARE_MAKE) checks

spare-leakage: spare-final
	@$(SPARE_MAKE) check-leakage

spare-handoff: spare-final
	@$(SPARE_MAKE) handoff HANDOFF_DIR=$(SPARE_DIR)/handoff $(if $(RUN),RUN=$(RUN))

spare-handoff-check:
	@$(SPARE_MAKE) handoff-check HANDOFF_DIR=$(SPARE_DIR)/handoff HANDOFF_CHECK_DIR=$(SPARE_CHECKS_DIR)/handoff

endif
