# RELEASE 1.1 ECO
# The RTL, model and bench changes of release 1.1 are one patch in eco/, applied to a copy of the sources in
# ECO_DIR/src. The copy is synthesized, and the patch stage puts what the new netlist adds into the routed layout
# of release 1.0, which the main flow rebuilds in build/layout from the committed files. Everything after the
# patch stage is this Makefile again with BUILD and DESIGN pointed at the copy.
ECO_DIR := build/eco
ECO_PATCH := eco/stall_cycles.patch
ECO_SOURCES := rtl model tb tests design.json
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_CONFIG := signoff/hornsea_dqc_eco.toml
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_SIGNOFF_DIR := build/signoff/hornsea_dqc_eco
# The final stage of the ECO's build reads the patched database, so that no stage before it is ever built there.
ECO_FINAL_INPUTS = $(ECO_LAYOUT)/7_patch.odb flow/final.tcl $(EXTRACTION_RULES) $(BACKEND_SETUP)
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) DESIGN=$(ECO_DESIGN) CONFIG=$(ECO_CONFIG) \
  CHECKS_DIR=$(ECO_CHECKS_DIR) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) POWER_CONFIG=$(ECO_CONFIG) \
  FINAL_INPUTS="$(ECO_FINAL_INPUTS)" SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
  LAYOUT_CHECKS=check-frozen-except LAYOUT_CHECK_TESTS="tests/frozen_except_bad.sh $(PATCH_CHECK_TESTS)"

# The final DEF of release 1.0 (run 08).
BASE_LAYOUT := build/layout
BASE_DEF_SHA256 := 4cd6181c8facdb73009f0a884127f308e6bbf3157b9e5394ed4a8395fe1ae974

.PHONY: base eco-src eco-synth eco-patch eco-final eco-picture eco-checks eco-leakage eco-handoff eco-handoff-check

# The ECO's own build only reads the base, the patched sources and the patch stage's database, and never builds
# them: their rules stand only in the project's main build.
ifneq ($(BUILD),$(ECO_DIR))

# BASE
base:
	@$(MAKE) --no-print-directory $(BASE_LAYOUT)/final.def
	@echo "$(BASE_DEF_SHA256)  $(BASE_LAYOUT)/final.def" | sha256sum --check --quiet \
	  || { echo "base: $(BASE_LAYOUT)/final.def is not the final DEF of release 1.0"; exit 1; }
	@echo "base: $(BASE_LAYOUT)/final.def is the final DEF of release 1.0"

# PATCHED SOURCES
# design.json of the copy names its files under ECO_DIR/src, except the SDC and the documents.
$(ECO_DIR)/src.inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(shell find $(ECO_SOURCES) -type f | sort),)

$(ECO_DESIGN): $(ECO_DIR)/src.inputs
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r $(ECO_SOURCES) $(ECO_DIR)/src/
	patch -d $(ECO_DIR)/src -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = lambda f: sys.argv[2] + "/" + f; \
	  d["files"] = [p(f) for f in d["files"]]; d["model"] = p(d["model"]); \
	  d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; \
	  d["inc"] = [p(f) for f in d["inc"]]; d["bench"]["inc"] = [p(f) for f in d["bench"]["inc"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_DIR)/src/design.json $(ECO_DIR)/src $@

eco-src: $(ECO_DESIGN)

eco-synth: $(ECO_DESIGN)
	@$(ECO_MAKE) synth

# PATCH STAGE
# One stage on the routed base: the new netlist's connectivity is dumped in a session of its own, and the patch
# script reads the base, computes and applies the patch, and routes the touched nets. Its database stands where
# the final stage of the ECO's own build reads its input.
PATCH_INPUTS = $(BASE_LAYOUT)/6_eco.odb $(BASE_LAYOUT)/final.def $(BASE_LAYOUT)/scan_chains.txt $(ECO_SYNTH_NETLIST) \
  flow/patch.tcl flow/patch_dump.tcl flow/patch_cones.py flow/patch_settings.json $(EXTRACTION_RULES) $(BACKEND_SETUP)

$(ECO_LAYOUT)/7_patch.inputs: base eco-synth
	$(call content_stamp,$(PATCH_INPUTS))

$(ECO_LAYOUT)/7_patch.odb: $(ECO_LAYOUT)/7_patch.inputs
	$(call run_stage,$(ECO_LAYOUT)/7_dump.log,flow/patch_dump.tcl,LAYOUT_DIR=$(abspath $(ECO_LAYOUT)) \
	  DUMP_NETLIST=$(abspath $(ECO_SYNTH_NETLIST)) DUMP_OUTPUT=$(abspath $(ECO_LAYOUT))/new.tsv)
	$(call run_stage,$(ECO_LAYOUT)/7_patch.log,flow/patch.tcl,LAYOUT_DIR=$(abspath $(ECO_LAYOUT)) \
	  PATCH_BASE_DIR=$(abspath $(BASE_LAYOUT)))
	@grep -E '^(patch|nets changed by)' $(ECO_LAYOUT)/7_patch.log
	ln -sfn 7_patch.odb $(ECO_LAYOUT)/6_eco.odb

eco-patch: $(ECO_LAYOUT)/7_patch.odb

# FINAL STAGES, CHECKS AND HAND-OFF OF THE ECO LAYOUT
eco-final: eco-patch
	@$(ECO_MAKE) final

# The patch's cells over the layout, for the run records.
eco-picture: eco-final
	@QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(ECO_LAYOUT)/final.def LAYOUT_PNG=$(ECO_LAYOUT)/final_patch.png \
	  $(OPENROAD) -no_init -exit flow/picture_patch.tcl > $(ECO_LAYOUT)/final_patch.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/final_patch.log; exit 1; }

eco-checks: eco-final
	@$(ECO_MAKE) checks

eco-leakage: eco-final
	@$(ECO_MAKE) check-leakage

eco-handoff: eco-final
	@$(ECO_MAKE) handoff HANDOFF_DIR=$(ECO_DIR)/handoff $(if $(RUN),RUN=$(RUN))

eco-handoff-check:
	@$(ECO_MAKE) handoff-check HANDOFF_DIR=$(ECO_DIR)/handoff \
	  HANDOFF_CHECK_DIR=$(ECO_CHECKS_DIR)/handoff

endif
