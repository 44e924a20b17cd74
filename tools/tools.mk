# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQ := eqcheck
THREADS := 4

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

# LAYOUT
# The flow's scripts read these, and source the hook after the constraints.
export PNR_THREADS := $(THREADS)
export PNR_HOOK := $(CURDIR)/tools/pnr_hook.tcl
TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQ) --version)

# SYNTHESIS
# An SDC line that synthesis cannot apply is only a warning there (SDC-002), so the recipe fails on it.
SYNTH_SCRIPT := tools/synth.tcl

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)/hints $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(FUNC_SDC) $(TOP) "$(MACROS)" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-9]\]' $(SYNTH_DIR)/synth.log || true
	! grep -F '[SDC-002]' $(SYNTH_DIR)/synth.log \
	  || { echo "a constraint did not apply"; rm -f $@; exit 1; }

# SIMULATION
# The simulator runs the bench in four states, one compile for each run.
SIM_DIR := $(BENCH_DIR)/sim

$(SIM_DIR)/passed: $(STAMPS)/bench
	rm -rf $(SIM_DIR)
	mkdir -p $(SIM_DIR)/cache
	printf '%s\n' $(BENCH_SOURCES) > $(SIM_DIR)/files.f
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  words=$$(echo $$run | tr ',' ' '); \
	  log=$(SIM_DIR)/$$(echo $$run | tr -c 'a-zA-Z0-9_\n' '_').log; \
	  $(SIM) sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed 1 --threads $(THREADS) --cache $(SIM_DIR)/cache \
	    $$words +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$run"; \
	  else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
	touch $@

bench-sim: $(SIM_DIR)/passed

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder with
# its inputs one level below.
EQ_DIR := build/eq
EQ_JOB := tools/eqcheck.yaml
EQ_NETLIST_SCRIPT := tools/eq_netlist.tcl
EQ_LIBS := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
EQ_MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

$(EQ_DIR)/passed: $(STAMPS)/eq
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in/lib
	for lib in $(EQ_LIBS) $(EQ_MACRO_LIBS); do zcat -f $$lib > $(EQ_DIR)/in/lib/$$(basename $$lib .gz); done
	$(SYNTH) ref --top $(TOP) --ignore-assertions $(addprefix --lib ,$(EQ_LIBS) $(EQ_MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	EQ_DATABASE=$(EQ_DATABASE) EQ_NETLIST=$(EQ_DIR)/in/net.v EQ_RENAME=$(EQ_RENAME) $(PNR) -exit -no_init $(EQ_NETLIST_SCRIPT) \
	  > $(EQ_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e "s|@LIBS@|$$(cd $(EQ_DIR) && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -)|" $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQ) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; [ $$status -eq 0 ]
	touch $@
