# PROJECT CHECKS
# The root Makefile gives RTL_FILES, BENCH_FILES, BENCH_TOP and PERIOD_NS from design.json.
CHECKS_DIR ?= build/checks
LAYOUT_DIR ?= build/layout
SYNTH_NETLIST ?= build/synth/hornsea_dqc.v
FUNC_SDC ?= constraints/hornsea_dqc_func.sdc
SHIFT_SDC ?= constraints/hornsea_dqc_shift.sdc
FINAL_DEF ?= $(LAYOUT_DIR)/final.def
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
CHECK_SPEF ?= $(CHECKS_DIR)/final.spef
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
SIM4 ?= tools/sim4.sh
CHECK_THREADS ?= 4

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_CORNERS := SS TT FF
STALL_CORNERS := SS FF
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
# A layout built by a later stage adds the checks of what that stage builds (LAYOUT_CHECKS), and their bad-input
# tests (LAYOUT_CHECK_TESTS).
LAYOUT_CHECKS ?=
LAYOUT_CHECK_TESTS ?=
CHECK_TARGETS := check-four-state check-scan-shift check-slvt-share check-utilization check-clock-report \
  check-idle-ratio check-stall-paths check-stall-runs check-equivalence $(LAYOUT_CHECKS)
STAGE_CHECK_TESTS := tests/revision_check_bad.sh tests/spare_coverage_bad.sh tests/frozen_except_bad.sh
METAL_CHECK_TESTS := tests/metal_check_bad.sh
PATCH_CHECK_TESTS := tests/patch_check_bad.sh
POWER_CHECK_TESTS := tests/power_breakdown_bad.sh
CHECK_TESTS := $(filter-out $(STAGE_CHECK_TESTS) $(METAL_CHECK_TESTS) $(PATCH_CHECK_TESTS) $(POWER_CHECK_TESTS),$(wildcard tests/*_bad.sh)) \
  $(LAYOUT_CHECK_TESTS)

CHECKS_ENV = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_THREADS=$(CHECK_THREADS) \
  CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(CHECK_SPEF) SIM4=$(SIM4) OPENROAD=$(OPENROAD) CELL_MODELS=$(CELL_MODELS)

.PHONY: checks test-checks $(CHECK_TARGETS) check-four-state-rtl check-four-state-netlist

# Every check runs, whatever the one before gave, and the last line counts the failures.
checks:
	@failed=0; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target; then echo "PASS $$target"; \
	  else echo "FAIL $$target"; failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$failed of $(words $(CHECK_TARGETS)) failed"; \
	[ $$failed -eq 0 ]

# COMMON INPUTS
# Cell models come from the kit's Liberty functions. The clock-gate models of tb/cells take precedence.
CELL_LIBERTY = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT SLVT RVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
CELL_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# The models are written again when the script, the hand-written models or the lists of views change.
$(CHECKS_DIR)/cells/models.inputs: FORCE
	$(call stamp,scripts/cell_models.tcl $(wildcard tb/cells/*.sv),$(CELL_LIBERTY) $(CELL_LEF))

$(CELL_MODELS): $(CHECKS_DIR)/cells/models.inputs
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $@ \
	  $(foreach module,$(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/cells/*.sv),-skip $(module)) \
	  $(foreach lef,$(CELL_LEF),-lef $(lef)) $(CELL_LIBERTY)

$(CHECK_SPEF): $(FINAL_DEF) scripts/extract.tcl scripts/read_layout.tcl
	@mkdir -p $(@D)
	$(CHECKS_ENV) CHECK_DIR=$(CHECKS_DIR) $(OPENROAD) -no_init -exit scripts/extract.tcl > $(CHECKS_DIR)/extract.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/extract.log; exit 1; }

# EQUIVALENCE OF THE FINAL NETLIST
# Sign-off's RTL comparison leaves the constant bits of sum_rows to its random runs, so the equivalence checker
# proves the final netlist against the RTL at every output and macro pin, as it does the placed one in CI.
.PHONY: check-equivalence

# On a metal-only layout the spare flops that build registers are read under the registers' names.
METAL_SUMMARY := $(wildcard $(LAYOUT_DIR)/metal.json)
EQ_NAMES := $(if $(METAL_SUMMARY),$(CHECKS_DIR)/eq_names.txt)

$(CHECKS_DIR)/eq_names.txt: $(METAL_SUMMARY) $(SYNTH_NETLIST) scripts/eq_names.py
	@mkdir -p $(@D)
	python3 scripts/eq_names.py --summary $(METAL_SUMMARY) --netlist $(SYNTH_NETLIST) --output $@

check-equivalence: $(EQ_NAMES)
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) eq EQ_DATABASE=$(LAYOUT_DIR)/6_eco.odb EQ_DIR=$(CHECKS_DIR)/eq_final \
	  STAMPS=$(CHECKS_DIR)/stamps EQ_RENAME=$(EQ_NAMES)

# FOUR-STATE SIMULATION
check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	$(CHECKS_ENV) CHECK_DIR=$(CHECKS_DIR) RTL_FILES="$(RTL_FILES)" scripts/four_state_sim.sh rtl

check-four-state-netlist: $(FINAL_NETLIST) $(CELL_MODELS)
	$(CHECKS_ENV) CHECK_DIR=$(CHECKS_DIR) scripts/four_state_sim.sh netlist $(FINAL_NETLIST)

# SCAN SHIFT
check-scan-shift: $(FINAL_NETLIST) $(FINAL_DEF) $(SCAN_CHAINS) $(CELL_MODELS)
	$(CHECKS_ENV) CHECK_DIR=$(CHECKS_DIR) SCAN_CHAINS=$(SCAN_CHAINS) scripts/scan_shift.sh $(FINAL_NETLIST)

# CELLS AND AREA
check-slvt-share: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)/slvt_share
	$(CHECKS_ENV) CHECK_DIR=$(CHECKS_DIR)/slvt_share $(OPENROAD) -no_init -exit scripts/slvt_share.tcl \
	  > $(CHECKS_DIR)/slvt_share/slvt_share.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|CHECK)' $(CHECKS_DIR)/slvt_share/slvt_share.log; \
	  [ $$status -eq 0 ] && grep -q '^CHECK PASS' $(CHECKS_DIR)/slvt_share/slvt_share.log

check-utilization: $(FINAL_DEF) $(SYNTH_NETLIST) flow/floorplan.cfg
	@mkdir -p $(CHECKS_DIR)/utilization
	$(CHECKS_ENV) CHECK_DIR=$(CHECKS_DIR)/utilization SYNTH_NETLIST=$(SYNTH_NETLIST) FLOORPLAN_CFG=flow/floorplan.cfg \
	  $(OPENROAD) -no_init -exit scripts/utilization.tcl > $(CHECKS_DIR)/utilization/utilization.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|CHECK)' $(CHECKS_DIR)/utilization/utilization.log; \
	  [ $$status -eq 0 ] && grep -q '^CHECK PASS' $(CHECKS_DIR)/utilization/utilization.log

# CLOCKS
# One session for each mode and corner, since a session times one set of constraints.
check-clock-report: $(FINAL_DEF) $(CHECK_SPEF) $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(CHECKS_DIR)/clock_report
	@failed=0; \
	for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	  for corner in $(CHECK_CORNERS); do \
	    log=$(CHECKS_DIR)/clock_report/$${mode}_$$corner.log; \
	    $(CHECKS_ENV) CHECK_DIR=$(CHECKS_DIR)/clock_report CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
	      $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $$log 2>&1; \
	    status=$$?; grep -E '^(FIGURE|CHECK|worst|over|clock-path)' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log; then failed=1; echo "see $$log"; fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# STALL PATHS
# Both groups are timed for setup and hold at both corners in both modes, one session each.
check-stall-paths: $(FINAL_DEF) $(CHECK_SPEF) $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(CHECKS_DIR)/stall_paths
	@failed=0; \
	for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	  for corner in $(STALL_CORNERS); do \
	    log=$(CHECKS_DIR)/stall_paths/$${mode}_$$corner.log; \
	    rm -f $(CHECKS_DIR)/stall_paths/stall_paths_$${mode}_$$corner.table; \
	    $(CHECKS_ENV) CHECK_DIR=$(CHECKS_DIR)/stall_paths CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
	      $(OPENROAD) -no_init -exit scripts/stall_paths.tcl > $$log 2>&1; \
	    status=$$?; grep -E '^(sram gates|worst|fault|CHECK)' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log; then failed=1; echo "see $$log"; fi; \
	  done; \
	done; \
	printf '%-7s %-6s %-6s %-6s %-16s %6s %8s %8s\n' group check mode corner kind count worst_ps untimed; \
	cat $(foreach mode,func shift,$(foreach corner,$(STALL_CORNERS),$(CHECKS_DIR)/stall_paths/stall_paths_$(mode)_$(corner).table)) \
	  2> /dev/null; \
	[ $$failed -eq 0 ]

# STALL RUNS
# The random-backpressure and stall-sweep runs on the RTL, the synthesized netlist and the routed netlist,
# each from an unknown start state in the four-state simulator.
STALL_RUNS := backpressure stall_sweep

check-stall-runs: $(SYNTH_NETLIST) $(FINAL_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/stall_runs
	@models="$$(ls tb/sram/*.sv tb/cells/*.sv)"; \
	printf '%s\n' $(RTL_FILES) $$models $(BENCH_FILES) > $(CHECKS_DIR)/stall_runs/rtl.f; \
	printf '%s\n' $(SYNTH_NETLIST) $(CELL_MODELS) $$models $(BENCH_FILES) > $(CHECKS_DIR)/stall_runs/synth.f; \
	printf '%s\n' $(FINAL_NETLIST) $(CELL_MODELS) $$models $(BENCH_FILES) > $(CHECKS_DIR)/stall_runs/final.f; \
	failed=0; \
	for design in rtl synth final; do \
	  netlist=$$([ $$design = rtl ] || echo --netlist); \
	  for run in $(STALL_RUNS); do \
	    log=$(CHECKS_DIR)/stall_runs/$${design}_$$run.log; \
	    $(SIM4) --top $(BENCH_TOP) $$netlist --seed 1 --log $$log -- -f $(CHECKS_DIR)/stall_runs/$$design.f \
	      +test=$$run +period_ns=$(PERIOD_NS) > /dev/null 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "pass $$design $$run: $$(grep -E '^test .* finished' $$log)"; \
	    else echo "FAIL $$design $$run ($$log)"; grep -E 'ERROR|Error|BENCH' $$log | head -5; failed=1; fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# IDLE POWER
# A release can bound standard-cell power in mW under load (IDLE_LOAD_LIMIT_MW) and idle (IDLE_LIMIT_MW). An
# empty bound is left off the command, so that the command line of a release without bounds stays as it was.
IDLE_LOAD_LIMIT_MW ?=
IDLE_LIMIT_MW ?=
IDLE_BOUNDS = $(if $(IDLE_LOAD_LIMIT_MW),IDLE_LOAD_LIMIT_MW="$(IDLE_LOAD_LIMIT_MW)" )$(if $(IDLE_LIMIT_MW),IDLE_LIMIT_MW="$(IDLE_LIMIT_MW)" )

check-idle-ratio: $(FINAL_NETLIST) $(FINAL_DEF) $(CHECK_SPEF) $(FUNC_SDC) $(CELL_MODELS)
	$(CHECKS_ENV) CHECK_DIR=$(CHECKS_DIR) CHECK_SDC=$(FUNC_SDC) BENCH_FILES="$(BENCH_FILES)" BENCH_TOP=$(BENCH_TOP) \
	  PERIOD_NS=$(PERIOD_NS) $(IDLE_BOUNDS)scripts/idle_ratio.sh $(FINAL_NETLIST)

# LEAKAGE AND FEED PITCH
# Both take the workload activity that check-idle-ratio records, and neither is part of the checks. The SRAM
# views are typical only, so the SRAM leakage is the same estimate at every corner. The drop is computed at
# the sign-off configuration's feed points and at twice their pitch, with the SRAM analysis powers of its [power]
# table. A bound in mV for a rail (IR_VDD_LIMIT_MV, IR_VSS_LIMIT_MV) fails the check when the drop at the
# nominal points is over it, and a rail without one is reported only.
WORKLOAD_SAIF = $(CHECKS_DIR)/idle_ratio/workload.saif
POWER_CONFIG ?= signoff/hornsea_dqc.toml
IR_VDD_LIMIT_MV ?=
IR_VSS_LIMIT_MV ?=
IR_FIGURES := $(foreach rail,VDD VSS,$(foreach pitch,nominal double,$(rail)_$(pitch)_drop_mv $(rail)_$(pitch)_drop_pct))

.PHONY: check-leakage check-ir-pitch

check-leakage: $(FINAL_DEF) $(CHECK_SPEF) $(FUNC_SDC)
	@mkdir -p $(CHECKS_DIR)/leakage
	@[ -s $(WORKLOAD_SAIF) ] || { echo "CHECK FAIL leakage: no $(WORKLOAD_SAIF), which check-idle-ratio writes"; exit 1; }; \
	failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_DIR)/leakage/power_$$corner.log; \
	  rm -f $(CHECKS_DIR)/leakage/power_leakage_$$corner.txt; \
	  $(CHECKS_ENV) CHECK_DIR=$(CHECKS_DIR)/leakage CHECK_LABEL=leakage_$$corner CHECK_CORNER=$$corner CHECK_SDC=$(FUNC_SDC) \
	    CHECK_SAIF=$(WORKLOAD_SAIF) CHECK_SAIF_SCOPE=$(BENCH_TOP)/dut $(OPENROAD) -no_init -exit scripts/power.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log; then failed=1; echo "FAIL $$corner ($$log)"; grep '^CHECK' $$log; fi; \
	done; \
	printf '%-6s %12s %12s %12s\n' corner cells_mw sram_mw block_mw; \
	for corner in $(CHECK_CORNERS); do \
	  figures=$(CHECKS_DIR)/leakage/power_leakage_$$corner.txt; \
	  values=$$(for name in cell_leakage_mw macro_leakage_mw design_leakage_mw; do \
	    sed -n "s/^leakage_$${corner}_$$name //p" $$figures 2> /dev/null; done); \
	  if [ $$(echo $$values | wc -w) -ne 3 ]; then failed=1; echo "FAIL $$corner: figures missing from $$figures"; \
	  else printf '%-6s %12s %12s %12s\n' $$corner $$values; fi; \
	done; \
	[ $$failed -eq 0 ]

check-ir-pitch: $(FINAL_DEF) $(CHECK_SPEF) $(FUNC_SDC) $(POWER_CONFIG)
	@mkdir -p $(CHECKS_DIR)/ir_pitch
	@[ -s $(WORKLOAD_SAIF) ] || { echo "CHECK FAIL ir_pitch: no $(WORKLOAD_SAIF), which check-idle-ratio writes"; exit 1; }; \
	figures=$(CHECKS_DIR)/ir_pitch/ir_pitch.txt; \
	rm -f $$figures $(CHECKS_DIR)/ir_pitch/instance_power.txt; \
	for step in power grid; do \
	  $(CHECKS_ENV) CHECK_DIR=$(CHECKS_DIR)/ir_pitch CHECK_IR_STEP=$$step CHECK_SDC=$(FUNC_SDC) CHECK_SAIF=$(WORKLOAD_SAIF) \
	    CHECK_SAIF_SCOPE=$(BENCH_TOP)/dut CHECK_POWER_CONFIG=$(POWER_CONFIG) CHECK_IR_VDD_LIMIT_MV=$(IR_VDD_LIMIT_MV) \
	    CHECK_IR_VSS_LIMIT_MV=$(IR_VSS_LIMIT_MV) $(OPENROAD) -no_init -exit scripts/ir_pitch.tcl \
	    > $(CHECKS_DIR)/ir_pitch/ir_pitch_$$step.log 2>&1; \
	  status=$$?; grep -E '^(VDD|VSS|FIGURE|CHECK)' $(CHECKS_DIR)/ir_pitch/ir_pitch_$$step.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $(CHECKS_DIR)/ir_pitch/ir_pitch_$$step.log; then \
	    echo "see $(CHECKS_DIR)/ir_pitch/ir_pitch_$$step.log"; exit 1; fi; \
	done; \
	for name in $(IR_FIGURES); do \
	  grep -q "^$$name " $$figures || { echo "CHECK FAIL ir_pitch: no $$name in $$figures"; exit 1; }; \
	done

# SPARE CELLS AND REVISION
# The first two read the final DEF as text, with the kit's LEF for sizes and pin directions, and REVISION is the
# value that the tie cells must give. The frozen list of the sign-off configuration is compared with the summary
# of the spare stage where the layout has one, and with that of the patch stage otherwise.
REVISION ?= 0x03
SPARE_LEF = $(CELL_LEF) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
FROZEN_CONFIG ?= $(CONFIG)
# On a layout that uses spares, coverage is measured over the free ones, and its bounds, which belong to the base
# revision, are reported rather than held.
SPARE_COVERAGE_ARGS ?=
FROZEN_SUMMARY ?= $(firstword $(wildcard $(LAYOUT_DIR)/metal.json $(LAYOUT_DIR)/spare.json) $(LAYOUT_DIR)/patch.json)

.PHONY: check-revision check-spare-coverage check-frozen-except

check-revision: $(FINAL_DEF) scripts/revision_check.py
	@mkdir -p $(CHECKS_DIR)/revision
	python3 scripts/revision_check.py --def $(FINAL_DEF) $(foreach lef,$(CELL_LEF),--lef $(lef)) --revision $(REVISION) \
	  > $(CHECKS_DIR)/revision/revision.log 2>&1; \
	  status=$$?; grep -v '^read ' $(CHECKS_DIR)/revision/revision.log; \
	  [ $$status -eq 0 ] && grep -q '^CHECK PASS' $(CHECKS_DIR)/revision/revision.log

check-spare-coverage: $(FINAL_DEF) scripts/spare_coverage.py
	@mkdir -p $(CHECKS_DIR)/spare_coverage
	python3 scripts/spare_coverage.py --def $(FINAL_DEF) $(foreach lef,$(SPARE_LEF),--lef $(lef)) $(SPARE_COVERAGE_ARGS) \
	  > $(CHECKS_DIR)/spare_coverage/spare_coverage.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/spare_coverage/spare_coverage.log; \
	  [ $$status -eq 0 ] && grep -q '^CHECK PASS' $(CHECKS_DIR)/spare_coverage/spare_coverage.log

check-frozen-except: $(FROZEN_CONFIG) $(FROZEN_SUMMARY) scripts/frozen_except_check.py
	@mkdir -p $(CHECKS_DIR)/frozen_except
	python3 scripts/frozen_except_check.py $(FROZEN_CONFIG) $(FROZEN_SUMMARY) \
	  > $(CHECKS_DIR)/frozen_except/frozen_except.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/frozen_except/frozen_except.log; \
	  [ $$status -eq 0 ] && grep -q '^CHECK PASS' $(CHECKS_DIR)/frozen_except/frozen_except.log

# POWER BREAKDOWN
# Power by class and unit from sign-off's instance table of a power run (POWER_SIGNOFF_DIR), and the duty of each
# clock gate and SRAM from the idle check's activity. It reads the SRAM analysis powers from the locked limits of
# the power-recovered build, and is no part of the checks.
POWER_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
POWER_LIMITS ?= signoff/hornsea_dqc_lp.limits.toml
POWER_BREAKDOWN_ENV = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_THREADS=$(CHECK_THREADS) OPENROAD=$(OPENROAD)

.PHONY: power-breakdown test-power-breakdown

power-breakdown: $(FINAL_DEF) $(CHECK_SPEF) $(FUNC_SDC)
	@$(POWER_BREAKDOWN_ENV) python3 scripts/power_breakdown.py $(CHECKS_DIR)/power_breakdown \
	  --table $(POWER_SIGNOFF_DIR)/power/instances.tsv --report $(POWER_SIGNOFF_DIR)/report.json --limits $(POWER_LIMITS) \
	  --def $(FINAL_DEF) --spef $(CHECK_SPEF) --sdc $(FUNC_SDC) --load-saif $(CHECKS_DIR)/idle_ratio/workload.saif \
	  --idle-saif $(CHECKS_DIR)/idle_ratio/idle.saif --scope $(BENCH_TOP)/dut

test-power-breakdown: $(FINAL_DEF) $(CHECK_SPEF)
	@$(TEST_ENV) SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) POWER_CONFIG=$(POWER_LIMITS) tests/power_breakdown_bad.sh

# BAD INPUTS
# Each generator writes a faulty copy of one input and passes only when its check fails on that copy. The
# sign-off excerpts are cut from the sign-off folder of the same layout, and the view read-back takes the
# layout's own views and slow-corner SPEF. A test whose input is missing fails.
SIGNOFF_DIR ?= build/signoff/hornsea_dqc
VIEW_SPEF ?= $(LAYOUT_DIR)/final_SS.spef

TEST_ENV = $(CHECKS_ENV) CHECKS_DIR=$(CHECKS_DIR) LAYOUT_DIR=$(LAYOUT_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) VIEW_SPEF=$(VIEW_SPEF) \
  FINAL_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) \
  CHECK_SDC=$(FUNC_SDC) RTL_FILES="$(RTL_FILES)" BENCH_FILES="$(BENCH_FILES)" BENCH_TOP=$(BENCH_TOP) PERIOD_NS=$(PERIOD_NS) \
  REVISION=$(REVISION) FROZEN_CONFIG=$(FROZEN_CONFIG) FROZEN_SUMMARY=$(FROZEN_SUMMARY) \
  SPARE_COVERAGE_ARGS="$(SPARE_COVERAGE_ARGS)" EQ_NAMES=$(EQ_NAMES) POWER_CONFIG=$(POWER_CONFIG)

test-checks: $(FINAL_NETLIST) $(FINAL_DEF) $(SCAN_CHAINS) $(SYNTH_NETLIST) $(CHECK_SPEF) $(CELL_MODELS) $(EQ_NAMES)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for test in $(CHECK_TESTS); do \
	  log=$(CHECKS_DIR)/$$(basename $$test .sh).log; \
	  if $(TEST_ENV) $$test > $$log 2>&1; then echo "PASS $$test"; \
	  else echo "FAIL $$test ($$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "test-checks: $$failed of $(words $(CHECK_TESTS)) failed"; \
	[ $$failed -eq 0 ]
