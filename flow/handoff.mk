# HAND-OFF VIEWS
# make handoff RUN=NN collects the views of the layout in LAYOUT_DIR under the block's own names, with a manifest.
# make handoff-check then reads the collected views back against the routed block.
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_DIR ?= build/checks/handoff
LAYOUT_DIR ?= build/layout
TOP ?= hornsea_dqc
FUNC_SDC ?= constraints/hornsea_dqc_func.sdc
SHIFT_SDC ?= constraints/hornsea_dqc_shift.sdc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
CHECK_THREADS ?= 4

# The manifest names the run only when it is given on the command line, never from the environment.
HANDOFF_RUN := $(if $(filter command line,$(origin RUN)),$(RUN))

# Each entry is the name in the hand-off folder and the file that it copies.
HANDOFF_VIEWS := \
  $(TOP).gds=$(LAYOUT_DIR)/final.gds \
  $(TOP).lef=$(LAYOUT_DIR)/final.lef \
  $(TOP).v=$(LAYOUT_DIR)/final.v \
  $(TOP)_ss.lib=$(LAYOUT_DIR)/final_slow.lib \
  $(TOP)_ff.lib=$(LAYOUT_DIR)/final_fast.lib \
  $(TOP)_ss.spef=$(LAYOUT_DIR)/final_SS.spef \
  $(TOP)_ff.spef=$(LAYOUT_DIR)/final_FF.spef \
  $(TOP)_func.sdc=$(LAYOUT_DIR)/final_func.sdc \
  $(TOP)_shift.sdc=$(LAYOUT_DIR)/final_shift.sdc

.PHONY: handoff handoff-check handoff-current

# The layout is not rebuilt here: a missing view stops the target, and the old copies are removed first so that
# the folder never mixes two layouts.
handoff:
	@missing=""; \
	for view in $(HANDOFF_VIEWS); do [ -s "$${view#*=}" ] || missing="$$missing $${view#*=}"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing views:$$missing"; exit 1; fi
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/MANIFEST.json $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(firstword $(subst =, ,$(view))))
	@for view in $(HANDOFF_VIEWS); do cp "$${view#*=}" "$(HANDOFF_DIR)/$${view%%=*}" || exit 1; done
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --design $(TOP) --layout $(LAYOUT_DIR) \
	  --run "$(HANDOFF_RUN)" --output $(HANDOFF_DIR)/MANIFEST.json $(HANDOFF_VIEWS)

# VIEW READ-BACK
# Each corner's timing view is read in a wrapper and the routed block at the same corner, both with the
# functional constraints, and their port figures are compared. The view is then timed once more as a chip with
# a balanced tree sees it, from the block's mean clock insertion at that corner, and those figures are reported
# in view_balanced.tsv without a comparison.
READBACK_ENV = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_THREADS=$(CHECK_THREADS) FUNC_SDC=$(FUNC_SDC)
READBACK_SCRIPTS = scripts/view_readback.tcl scripts/read_layout.tcl $(FUNC_SDC)

# The block side reads the layout's DEF, so the collected views must still be copies of that layout. The
# read-back runs every time, and the DEF is not a prerequisite, so that the check never starts the flow.
handoff-current:
	@stale=""; \
	for view in $(HANDOFF_VIEWS); do cmp -s "$${view#*=}" "$(HANDOFF_DIR)/$${view%%=*}" || stale="$$stale $${view%%=*}"; done; \
	if [ -n "$$stale" ]; then echo "handoff-check: $(HANDOFF_DIR) differs from $(LAYOUT_DIR) in$$stale: run make handoff"; exit 1; fi

define readback_corner
# The view step takes the mean insertion that the block step measures at the same corner.
$(HANDOFF_CHECK_DIR)/view_$(1).tsv: handoff-current $(HANDOFF_CHECK_DIR)/block_$(1).tsv scripts/view_wrapper.py \
    $(READBACK_SCRIPTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@rm -f $(HANDOFF_CHECK_DIR)/view_balanced_$(1).tsv
	python3 scripts/view_wrapper.py --liberty $(HANDOFF_DIR)/$(TOP)_$(2).lib --cell $(TOP) --module $(TOP)_wrapper \
	  --output $(HANDOFF_CHECK_DIR)/wrapper_$(1).v
	$(READBACK_ENV) CHECK_DIR=$(HANDOFF_CHECK_DIR)/view_$(1) READBACK_STEP=view READBACK_CORNER=$(1) \
	  VIEW_LIB=$(HANDOFF_DIR)/$(TOP)_$(2).lib VIEW_LEF=$(HANDOFF_DIR)/$(TOP).lef VIEW_CELL=$(TOP) \
	  VIEW_WRAPPER=$(HANDOFF_CHECK_DIR)/wrapper_$(1).v READBACK_OUTPUT=$$@.new \
	  READBACK_INSERTION=$(HANDOFF_CHECK_DIR)/insertion_$(1).tsv \
	  READBACK_BALANCED=$(HANDOFF_CHECK_DIR)/view_balanced_$(1).tsv.new \
	  $(OPENROAD) -no_init -exit scripts/view_readback.tcl > $(HANDOFF_CHECK_DIR)/view_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK_DIR)/view_$(1).log; exit 1; }
	@mv $(HANDOFF_CHECK_DIR)/view_balanced_$(1).tsv.new $(HANDOFF_CHECK_DIR)/view_balanced_$(1).tsv
	@mv $$@.new $$@

$(HANDOFF_CHECK_DIR)/block_$(1).tsv: handoff-current $(READBACK_SCRIPTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@rm -f $(HANDOFF_CHECK_DIR)/insertion_$(1).tsv
	$(READBACK_ENV) CHECK_DIR=$(HANDOFF_CHECK_DIR)/block_$(1) READBACK_STEP=block READBACK_CORNER=$(1) \
	  CHECK_DEF=$(LAYOUT_DIR)/final.def CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef READBACK_OUTPUT=$$@.new \
	  READBACK_INSERTION=$(HANDOFF_CHECK_DIR)/insertion_$(1).tsv.new \
	  $(OPENROAD) -no_init -exit scripts/view_readback.tcl > $(HANDOFF_CHECK_DIR)/block_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK_DIR)/block_$(1).log; exit 1; }
	@mv $(HANDOFF_CHECK_DIR)/insertion_$(1).tsv.new $(HANDOFF_CHECK_DIR)/insertion_$(1).tsv
	@mv $$@.new $$@
endef

$(eval $(call readback_corner,SS,ss))
$(eval $(call readback_corner,FF,ff))

# The abstract check and both comparisons run, whatever the one before gave, and the last line counts them.
handoff-check: handoff-current \
    $(foreach corner,SS FF,$(HANDOFF_CHECK_DIR)/view_$(corner).tsv $(HANDOFF_CHECK_DIR)/block_$(corner).tsv)
	@failed=0; \
	python3 scripts/lef_check.py --lef $(HANDOFF_DIR)/$(TOP).lef --macro $(TOP) --floorplan flow/floorplan.cfg \
	  --def $(LAYOUT_DIR)/final.def > $(HANDOFF_CHECK_DIR)/lef_check.log 2>&1; \
	status=$$?; grep -E '^(FAIL|lef check)' $(HANDOFF_CHECK_DIR)/lef_check.log; \
	if [ $$status -ne 0 ] || ! grep -q '^lef check passed' $(HANDOFF_CHECK_DIR)/lef_check.log; then failed=$$((failed + 1)); fi; \
	for corner in SS FF; do \
	  log=$(HANDOFF_CHECK_DIR)/compare_$$corner.log; \
	  rm -f $(HANDOFF_CHECK_DIR)/compare_$$corner.tsv; \
	  $(READBACK_ENV) CHECK_DIR=$(HANDOFF_CHECK_DIR) READBACK_STEP=compare READBACK_CORNER=$$corner \
	    READBACK_VIEW=$(HANDOFF_CHECK_DIR)/view_$$corner.tsv READBACK_BLOCK=$(HANDOFF_CHECK_DIR)/block_$$corner.tsv \
	    READBACK_OUTPUT=$(HANDOFF_CHECK_DIR)/compare_$$corner.tsv \
	    $(OPENROAD) -no_init -exit scripts/view_readback.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(fault|CHECK)' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log; then failed=$$((failed + 1)); fi; \
	done; \
	{ head -1 $(HANDOFF_CHECK_DIR)/compare_SS.tsv; tail -q -n +2 $(HANDOFF_CHECK_DIR)/compare_SS.tsv \
	  $(HANDOFF_CHECK_DIR)/compare_FF.tsv; } > $(HANDOFF_CHECK_DIR)/view_readback.tsv 2> /dev/null; \
	{ printf 'corner\t'; head -1 $(HANDOFF_CHECK_DIR)/view_balanced_SS.tsv; for corner in SS FF; do \
	  tail -n +2 $(HANDOFF_CHECK_DIR)/view_balanced_$$corner.tsv | sed "s/^/$$corner\t/"; \
	done; } > $(HANDOFF_CHECK_DIR)/view_balanced.tsv; \
	echo "handoff-check: balanced-tree figures of the views in $(HANDOFF_CHECK_DIR)/view_balanced.tsv"; \
	echo "handoff-check: $$failed of 3 failed, table in $(HANDOFF_CHECK_DIR)/view_readback.tsv"; \
	[ $$failed -eq 0 ]
