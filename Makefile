SHELL := /bin/bash
.DEFAULT_GOAL := help

# DESIGN
# design.json is the one list of sources, runs and macros.
DESIGN := design.json
CONFIG := signoff/hornsea_dqc.toml
design = $(shell python3 -c 'import json, sys; design = json.load(open("$(DESIGN)")); print(eval(sys.argv[1]))' '$(1)')

TOP := $(call design,design["top"])
RTL_FILES := $(call design," ".join(design["files"]))
MACROS := $(call design," ".join(design["macros"]))
BENCH_TOP := $(call design,design["bench"]["top"])
BENCH_FILES := $(call design," ".join(design["bench"]["files"]))
PERIOD_NS := $(call design,design["clocks"][0]["period_ns"])

# The constraints take the core period of the grade from the environment, in ps.
CORE_PERIOD_PS := $(shell awk 'BEGIN { printf "%d", $(PERIOD_NS) * 1000 + 0.5 }')
export CORE_PERIOD_PS

# A run's plusargs are kept as one word, with commas for spaces.
comma := ,
BENCH_RUNS := $(call design," ".join(run.replace(" "$(comma) "$(comma)") for run in design["bench"]["plusargs"]))

BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC := constraints/hornsea_dqc_func.sdc
SHIFT_SDC := constraints/hornsea_dqc_shift.sdc
LAYOUT_DIR := $(BUILD)/layout
BENCH_DIR := $(BUILD)/bench
BENCH_SOURCES := $(RTL_FILES) $(wildcard tb/sram/*.sv tb/cells/*.sv) $(BENCH_FILES)
export SYNTH_NETLIST FUNC_SDC SHIFT_SDC LAYOUT_DIR

include tools/tools.mk

# The layout and the project's own checks run at most THREADS threads each, like every other tool run.
BACKEND_THREADS := $(THREADS)
CHECK_THREADS := $(THREADS)

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/patch.mk
include flow/spare.mk
include flow/metal.mk
include flow/fast.mk
include flow/lp.mk

# The placed database is the last one of the flow that CI builds. The floorplan check reads these three from
# the environment.
PLACED_DATABASE ?= $(LAYOUT_DIR)/3_place.odb
PLACED_DEF ?= $(LAYOUT_DIR)/3_place.def
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/2_floorplan.def
EQ_DATABASE ?= $(PLACED_DATABASE)
export PLACED_DEF FLOORPLAN_DEF SCAN_CHAINS

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs or the settings change, so that make's dates follow
# content and a stage reruns only then.
define stamp
	@mkdir -p $(dir $@)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(DESIGN) /opt/signoff/sdc.tcl,"$(TOOL_VERSIONS)" "$(LIB_DIR)" "$(CORE_PERIOD_PS)")

$(STAMPS)/bench: FORCE
	$(call stamp,$(BENCH_SOURCES) $(DESIGN),"$(TOOL_VERSIONS)" "$(shell verilator --version)")

$(STAMPS)/eq: FORCE
	$(call stamp,$(EQ_DATABASE) $(SYNTH_NETLIST) $(RTL_FILES) $(EQ_JOB) $(EQ_NETLIST_SCRIPT) $(EQ_RENAME),"$(TOOL_VERSIONS)" "$(LIB_DIR)")

FORCE:

# BENCH
# Verilator runs as sign-off does, and the simulator in four states. The bench's process is inlined into one long
# function, which takes many minutes to optimise, so the model is compiled plainly.
VERILATOR_DIR := $(BENCH_DIR)/verilator

$(VERILATOR_DIR)/passed: $(STAMPS)/bench
	rm -rf $(VERILATOR_DIR)
	mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --output-split-cfuncs 1000 --output-groups $(THREADS) -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module $(BENCH_TOP) --Mdir $(VERILATOR_DIR)/obj $(BENCH_SOURCES) > $(VERILATOR_DIR)/build.log 2>&1 \
	  || { tail -20 $(VERILATOR_DIR)/build.log; exit 1; }
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(VERILATOR_DIR)/$$(echo $$run | tr -c 'a-zA-Z0-9_\n' '_').log; \
	  timeout 300 $(VERILATOR_DIR)/obj/V$(BENCH_TOP) $$(echo $$run | tr ',' ' ') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$run"; \
	  else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
	touch $@

bench-verilator: $(VERILATOR_DIR)/passed

bench: bench-verilator bench-sim

# UNIT BENCHES
# The register path's two unit benches, built from the sources under UNIT_ROOT: make eco-src leaves those of
# release 1.1 in build/eco/src. Each passes on its own pass line, with no error.
UNIT_ROOT ?= .
UNIT_DIR := $(BUILD)/units
UNIT_BENCHES := pass_sequencer_tb=tests/unit/pass_sequencer_tb.f apb_regfile_tb=tests/unit/apb_regfile.f

unit-benches:
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  top=$${bench%%=*}; list=$${bench#*=}; dir=$(abspath $(UNIT_DIR))/$$top; rm -rf $$dir; mkdir -p $$dir; \
	  if (cd $(UNIT_ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	        --top-module $$top -Mdir $$dir/obj -f $$list) > $$dir/build.log 2>&1 \
	     && $$dir/obj/V$$top > $$dir/run.log 2>&1 && ! grep -Eq '%Error|BENCH FAIL|: 0 passed' $$dir/run.log \
	     && grep -Eq '^BENCH PASS$$|: 1 passed, 0 failed$$' $$dir/run.log; then echo "PASS $$top"; \
	  else echo "FAIL $$top ($$dir)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "unit-benches: $$failed of $(words $(UNIT_BENCHES)) failed"; \
	[ $$failed -eq 0 ]

# SYNTHESIS AND EQUIVALENCE
synth: $(SYNTH_NETLIST)

eq: $(EQ_DIR)/passed

# SIGN-OFF
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) -j $(THREADS) --out $(BUILD)/signoff/early_synth

# The sign-off command takes its own core count, which changes no layout: the flow's thread count is pinned by
# THREADS, since the layouts repeat exactly only at the same count.
SIGNOFF_CORES ?= $(THREADS)

# RELEASED LAYOUTS
# The final DEF of each earlier release, as its release run recorded it. Releases 1.0 to 1.3 are rebuilt from this
# checkout and compared byte for byte, and so is release 2.0 of the 1.2 GHz grade.
RELEASE_DEFS := \
  1.0:build/layout/final.def:4cd6181c8facdb73009f0a884127f308e6bbf3157b9e5394ed4a8395fe1ae974 \
  1.1:build/eco/layout/final.def:063dc197de53b8b421e066074a06c6aa631d052f2022f78ddc3b3d289e8df9a3 \
  1.2:build/spare/layout/final.def:fd9dd5af90f67ee9784e6cd1145bfeaed28580b61b1fa6efb023324bc1f9db48 \
  1.3:build/metal/layout/final.def:98bf77f9926730abbc9cd9a6494a35a06b788dd794ebe28adb19cdf9799134ff \
  2.0:build/fast/layout/final.def:d132d4669aff326f86d1d92353928d91780386e1fe748ca07d5af7d53bbdf878

release-digests: metal-final fast-final
	@scripts/release_digests.sh $(RELEASE_DEFS)

# The sign-off command first, then the project's own checks, whatever the command gave. make signoff judges the
# newest release of each grade, release 1.4 of flow/lp.mk and release 2.0 of flow/fast.mk, after release-digests
# has rebuilt releases 1.0 to 1.3 and 2.0 and compared their final DEFs. make signoff-1.3 judges release 1.3, the
# metal-only layout of flow/metal.mk, make signoff-1.2 the spare layout of flow/spare.mk that it starts from, make
# signoff-1.1 the ECO layout of flow/patch.mk, and make signoff-base the layout of release 1.0.
signoff: metal-final fast-final lp-final
	status=0; $(MAKE) --no-print-directory release-digests || status=1; signoff run $(LP_CONFIG) -j $(SIGNOFF_CORES) || status=1; $(MAKE) --no-print-directory lp-checks || status=1; \
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) || status=1; $(MAKE) --no-print-directory fast-checks || status=1; \
	[ $$status -eq 0 ]

# Release 1.4 alone, the power-recovered 1.06 GHz build. Its frozen check reads release 1.3's final DEF.
signoff-1.4: metal-final lp-final
	status=0; signoff run $(LP_CONFIG) -j $(SIGNOFF_CORES) || status=1; $(MAKE) --no-print-directory lp-checks || status=1; \
	[ $$status -eq 0 ]

signoff-1.3: metal-final
	status=0; signoff run $(METAL_CONFIG) -j $(SIGNOFF_CORES) || status=1; $(MAKE) --no-print-directory metal-checks || status=1; \
	[ $$status -eq 0 ]

# Release 2.0 alone, the 1.2 GHz grade built from RTL. Its frozen check reads release 1.3's final DEF.
signoff-2.0: metal-final fast-final
	status=0; signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) || status=1; $(MAKE) --no-print-directory fast-checks || status=1; \
	[ $$status -eq 0 ]

signoff-1.2: spare-final
	status=0; signoff run $(SPARE_CONFIG) -j $(SIGNOFF_CORES) || status=1; $(MAKE) --no-print-directory spare-checks || status=1; \
	[ $$status -eq 0 ]

signoff-1.1: eco-final
	status=0; signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) || status=1; $(MAKE) --no-print-directory eco-checks || status=1; \
	[ $$status -eq 0 ]

signoff-base: final
	status=0; signoff run $(CONFIG) -j $(SIGNOFF_CORES) || status=1; $(MAKE) --no-print-directory checks || status=1; \
	[ $$status -eq 0 ]

# MUTANT PROOFS
# Survivors of the mutant draws that the ports can't show, as patches on the release 1.1 sources, proved against
# its synthesized netlist at every output and SRAM input pin. It takes about 50 minutes and stays out of CI.
mutant-proofs: eco-synth
	SYNTH=$(SYNTH) EQ=$(EQ) THREADS=$(THREADS) scripts/mutant_proofs.sh $(ECO_DIR)/src $(dir $(ECO_SYNTH_NETLIST)) \
	  $(BUILD)/mutant_proofs

# CI
# Each step runs whatever the one before left, and the last line counts them. CI judges the newest release of each
# grade: the bench, mutants and coverage of release 1.4 on its patched sources, its flow through placement, the
# proof of its placed netlist, its early sign-off and its floorplan check, and the same for release 2.0. The
# earlier releases are rebuilt and compared by make signoff.
CI_DIR := $(BUILD)/ci
LP_FUNCTION := $(BUILD)/signoff/ci_lp_function
FAST_FUNCTION := $(BUILD)/signoff/ci_fast_function

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	step() { \
	  name=$$1; shift; echo "== $$name"; \
	  if "$$@" > $(CI_DIR)/$$name.log 2>&1; then passed=$$((passed + 1)); echo "PASS $$name"; \
	  else failed=$$((failed + 1)); echo "FAIL $$name"; tail -n 30 $(CI_DIR)/$$name.log; fi; \
	}; \
	bench_passed() { \
	  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] != "pass")' \
	    $$1/report.json 2> /dev/null; \
	}; \
	step lp_src $(MAKE) --no-print-directory lp-src; \
	step lp_function signoff run $(LP_CONFIG) --only lock,design,bench -j $(THREADS) --out $(LP_FUNCTION); \
	if bench_passed $(LP_FUNCTION); then \
	  step lp_mutants signoff run $(LP_CONFIG) --only mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_lp_mutants; \
	else echo "== lp_mutants: not run, since the bench of release 1.4 does not pass yet"; fi; \
	step lp_place $(MAKE) --no-print-directory lp-place; \
	step lp_eq $(LP_MAKE) eq EQ_DIR=$(LP_DIR)/eq; \
	step lp_early signoff run $(LP_CONFIG) --early $(LP_LAYOUT)/3_place.def -j $(THREADS) --out $(BUILD)/signoff/ci_lp_early; \
	step lp_floorplan_check $(LP_MAKE) check-floorplan; \
	step fast_src $(MAKE) --no-print-directory fast-src; \
	step fast_function signoff run $(FAST_CONFIG) --only lock,design,bench -j $(THREADS) --out $(FAST_FUNCTION); \
	if bench_passed $(FAST_FUNCTION); then \
	  step fast_mutants signoff run $(FAST_CONFIG) --only mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_fast_mutants; \
	else echo "== fast_mutants: not run, since the grade's bench does not pass yet"; fi; \
	step fast_place $(MAKE) --no-print-directory fast-place; \
	step fast_eq $(FAST_MAKE) eq EQ_DIR=$(FAST_DIR)/eq; \
	step fast_early signoff run $(FAST_CONFIG) --early $(FAST_LAYOUT)/3_place.def -j $(THREADS) --out $(BUILD)/signoff/ci_fast_early; \
	step fast_floorplan_check $(FAST_MAKE) check-floorplan; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

help:
	@echo "make bench | synth | eq | early | early-synth | ci | signoff | signoff-1.2 | signoff-1.1 | signoff-base, the"
	@echo "flow's floorplan | place | cts | route | final, release 1.1's base | eco-src | eco-synth | eco-patch | eco-final |"
	@echo "eco-checks, release 1.2's spare-src | spare-synth | spare-stage | spare-final | spare-checks | spare-handoff,"
	@echo "release 1.3's metal-src | metal-synth | metal-stage | metal-final | metal-checks | metal-handoff, release"
	@echo "2.0's fast-src | fast-synth | fast-place | fast-place-paths | fast-final | fast-checks | fast-handoff |"
	@echo "signoff-2.0; mutant-proofs"

.PHONY: help bench bench-verilator bench-sim unit-benches synth eq early early-synth signoff signoff-1.4 signoff-1.3 signoff-2.0 release-digests signoff-1.2 signoff-1.1 signoff-base mutant-proofs ci FORCE
