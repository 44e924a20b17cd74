# METAL-ONLY ECO STAGE
# A metal-only revision of release 1.2 reconnects pins of cells that stand in its layout, spares among them, from
# an edit list in eco/, and routes only the nets that the edits touch. Its sources are those of release 1.2 with
# one more patch, and the rest is this Makefile again with BUILD and DESIGN pointed at the copy. The trial raises
# the revision to 0x04 and is recorded, not released.
METAL_DIR := build/rev04
METAL_PATCHES := $(SPARE_PATCHES) eco/revision_04.patch
METAL_EDITS := eco/revision_04.edits
METAL_DESIGN := $(METAL_DIR)/design.json
METAL_CONFIG := signoff/hornsea_dqc_rev04.toml
METAL_LAYOUT := $(METAL_DIR)/layout
METAL_SYNTH_NETLIST := $(METAL_DIR)/synth/$(TOP).v
METAL_FINAL_INPUTS = $(METAL_LAYOUT)/9_metal.odb flow/final.tcl $(EXTRACTION_RULES) $(BACKEND_SETUP)
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_DIR) DESIGN=$(METAL_DESIGN) CONFIG=$(METAL_CONFIG) \
  CHECKS_DIR=$(METAL_DIR)/checks SIGNOFF_DIR=build/signoff/hornsea_dqc_rev04 POWER_CONFIG=$(METAL_CONFIG) \
  FINAL_INPUTS="$(METAL_FINAL_INPUTS)" SCAN_CHAINS=$(SPARE_LAYOUT)/scan_chains.txt

.PHONY: trial-src trial-synth trial-stage trial-final trial-signoff

ifeq ($(BUILD),build)

$(METAL_DIR)/src.inputs: FORCE
	$(call stamp,$(METAL_PATCHES) $(shell find $(ECO_SOURCES) -type f | sort),)

$(METAL_DESIGN): $(METAL_DIR)/src.inputs
	$(call patch_sources,$(METAL_DIR),$(METAL_PATCHES))

trial-src: $(METAL_DESIGN)

trial-synth: $(METAL_DESIGN)
	@$(METAL_MAKE) synth

# The stage reads the routed database of release 1.2 and the edit list alone.
METAL_INPUTS = $(SPARE_LAYOUT)/8_spare.odb $(METAL_EDITS) flow/metal.tcl flow/shift_scenes.tcl $(EXTRACTION_RULES) \
  $(BACKEND_SETUP)

# The final stages of release 1.2 come first, since sign-off holds the trial to their DEF.
$(METAL_LAYOUT)/9_metal.inputs: spare-final
	$(call content_stamp,$(METAL_INPUTS))

$(METAL_LAYOUT)/9_metal.odb: $(METAL_LAYOUT)/9_metal.inputs
	$(call run_stage,$(METAL_LAYOUT)/9_metal.log,flow/metal.tcl,LAYOUT_DIR=$(abspath $(METAL_LAYOUT)) \
	  METAL_BASE_DIR=$(abspath $(SPARE_LAYOUT)) METAL_EDITS=$(abspath $(METAL_EDITS)))
	@grep -E '^(metal|nets changed by)' $(METAL_LAYOUT)/9_metal.log
	ln -sfn 9_metal.odb $(METAL_LAYOUT)/6_eco.odb

trial-stage: $(METAL_LAYOUT)/9_metal.odb

trial-final: trial-stage trial-synth
	@$(METAL_MAKE) final

# The trial's sign-off, and the revision check on its layout.
trial-signoff: trial-final
	status=0; signoff run $(METAL_CONFIG) -j $(THREADS) || status=1; \
	$(METAL_MAKE) check-revision REVISION=0x04 || status=1; \
	[ $$status -eq 0 ]

endif
