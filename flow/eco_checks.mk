# Gate-level checks of release 2.1

ECO_CHECKS_DIR ?= $(ECO)/checks
MACRO_NETLIST ?= $(ECO)/final/mythen_gdc.v
RELEASE_NETLIST ?= $(FLOW)/final/mythen_gdc.v
ECO_CHECK_CASES := tests/cases
GATE_ECO_WORK := $(ECO_CHECKS_DIR)/gate_eco
GATE_RELEASE_WORK := $(ECO_CHECKS_DIR)/gate_release
RTL_RELEASE_WORK := $(ECO_CHECKS_DIR)/rtl_release
RTL_ECO_WORK := $(ECO_CHECKS_DIR)/rtl_eco
BENCH_JOBS = $(or $(NUM_CORES),4)
BENCH_INPUTS := design.json $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
	$(wildcard tb/models/*.sv) scripts/bench_compare.py scripts/netlist_reader.py tools/checks/bench_runs.sh
GATE_INPUTS := $(BENCH_INPUTS) scripts/macro_clock_check.py

.PHONY: check-macro-clock check-bad-macro-clock check-bad-macro-clock-case eco-bench-compare eco-bench-compare-bad

# gate_runs WORK, NETLIST: the workload, fit-only and idle runs on a routed netlist, with the
# macro clock probes and the beat probe in one simulation of each run
define gate_runs
	@echo "gate runs: $(2) in $(1)"
	python3 scripts/macro_clock_check.py --prepare --netlist $(2) --work $(1)
	tools/checks/bench_runs.sh $(BENCH_JOBS) $(1)
	@touch $@
endef

$(GATE_ECO_WORK)/inputs.sha: FORCE
	$(call refresh_hash,$@,$(MACRO_NETLIST) $(GATE_INPUTS),)

$(GATE_ECO_WORK)/runs.done: $(GATE_ECO_WORK)/inputs.sha
	$(call gate_runs,$(GATE_ECO_WORK),$(MACRO_NETLIST))

$(GATE_RELEASE_WORK)/inputs.sha: FORCE
	$(call refresh_hash,$@,$(RELEASE_NETLIST) $(GATE_INPUTS),)

$(GATE_RELEASE_WORK)/runs.done: $(GATE_RELEASE_WORK)/inputs.sha
	$(call gate_runs,$(GATE_RELEASE_WORK),$(RELEASE_NETLIST))

# Vertex table macro edges with the chip enable low, on the ECO netlist
check-macro-clock: $(GATE_ECO_WORK)/runs.done
	python3 scripts/macro_clock_check.py --work $(GATE_ECO_WORK)

# The release 2.0 netlist clocks the vertex table on every cycle, so the check must fail on it
check-bad-macro-clock: $(GATE_RELEASE_WORK)/runs.done
	@if python3 scripts/macro_clock_check.py --work $(GATE_RELEASE_WORK) > $(GATE_RELEASE_WORK)/check.log 2>&1; then \
	  cat $(GATE_RELEASE_WORK)/check.log; echo "FAIL check-bad-macro-clock: the release 2.0 netlist passed"; exit 1; fi
	@grep '^FAIL macro_clock: .*u_vertex_table' $(GATE_RELEASE_WORK)/check.log || { tail -5 $(GATE_RELEASE_WORK)/check.log; \
	  echo "FAIL check-bad-macro-clock: no FAIL line on the vertex table"; exit 1; }
	@echo "PASS check-bad-macro-clock: the check failed the release 2.0 netlist, as it must"

# Hand-written runs in which a vertex table macro takes one edge with its enable low; their
# testbench output (NAME.bench.txt) becomes each run's log in a copy of the case
MACRO_CLOCK_BAD := $(ECO_CHECK_CASES)/macro_clock_bad
MACRO_CLOCK_BAD_WORK := $(ECO_CHECKS_DIR)/macro_clock_bad_case
check-bad-macro-clock-case:
	@rm -rf $(MACRO_CLOCK_BAD_WORK)
	@mkdir -p $(MACRO_CLOCK_BAD_WORK)
	@cp $(MACRO_CLOCK_BAD)/* $(MACRO_CLOCK_BAD_WORK)/
	@for output in $(MACRO_CLOCK_BAD_WORK)/*.bench.txt; do mv $$output $${output%.bench.txt}.log; done
	@if python3 scripts/macro_clock_check.py --work $(MACRO_CLOCK_BAD_WORK) --out $(ECO_CHECKS_DIR)/macro_clock_bad \
	    > $(ECO_CHECKS_DIR)/macro_clock_bad.log 2>&1; then \
	  cat $(ECO_CHECKS_DIR)/macro_clock_bad.log; echo "FAIL check-bad-macro-clock-case: the bad runs passed"; exit 1; fi
	@grep '^FAIL macro_clock: .*g_table\[0\].* in idle: 1 cycles' $(ECO_CHECKS_DIR)/macro_clock_bad.log || { \
	  tail -5 $(ECO_CHECKS_DIR)/macro_clock_bad.log; echo "FAIL check-bad-macro-clock-case: no FAIL line on the idle edge"; exit 1; }
	@echo "PASS check-bad-macro-clock-case: the check failed the hand-written runs, as it must"

# rtl_runs WORK, DESIGN: the twelve bench runs of a design description with the beat probe
define rtl_runs
	python3 scripts/bench_compare.py prepare --design $(2) --work $(1)
	tools/checks/bench_runs.sh $(BENCH_JOBS) $(1)
	@touch $@
endef

$(RTL_RELEASE_WORK)/inputs.sha: FORCE
	$(call refresh_hash,$@,$(RTL_FILES) $(BENCH_INPUTS),)

$(RTL_RELEASE_WORK)/runs.done: $(RTL_RELEASE_WORK)/inputs.sha
	$(call rtl_runs,$(RTL_RELEASE_WORK),design.json)

$(RTL_ECO_WORK)/inputs.sha: FORCE $(ECO)/design.json
	$(call refresh_hash,$@,$(ECO)/design.json $(ECO_RTL_FILES) $(BENCH_INPUTS),)

$(RTL_ECO_WORK)/runs.done: $(RTL_ECO_WORK)/inputs.sha
	$(call rtl_runs,$(RTL_ECO_WORK),$(ECO)/design.json)

# Every beat, figure and end cycle of release 2.1 against release 2.0, on RTL and at gate level
eco-bench-compare: $(RTL_RELEASE_WORK)/runs.done $(RTL_ECO_WORK)/runs.done $(GATE_RELEASE_WORK)/runs.done $(GATE_ECO_WORK)/runs.done
	@echo "eco-bench-compare: RTL, rtl/ against the patched copy"
	@python3 scripts/bench_compare.py compare --before $(RTL_RELEASE_WORK) --after $(RTL_ECO_WORK) \
	  --labels release_2.0 release_2.1 > $(ECO_CHECKS_DIR)/bench_compare_rtl.txt; echo $$? > $(ECO_CHECKS_DIR)/bench_compare_rtl.status
	@cat $(ECO_CHECKS_DIR)/bench_compare_rtl.txt
	@echo "eco-bench-compare: gate level, the release 2.0 netlist against the ECO netlist"
	@python3 scripts/bench_compare.py compare --before $(GATE_RELEASE_WORK) --after $(GATE_ECO_WORK) \
	  --labels release_2.0 release_2.1 > $(ECO_CHECKS_DIR)/bench_compare_gate.txt; echo $$? > $(ECO_CHECKS_DIR)/bench_compare_gate.status
	@cat $(ECO_CHECKS_DIR)/bench_compare_gate.txt
	@if [ "$$(cat $(ECO_CHECKS_DIR)/bench_compare_rtl.status $(ECO_CHECKS_DIR)/bench_compare_gate.status | tr -d '\n')" != 00 ]; then \
	  echo "FAIL eco-bench-compare"; exit 1; fi
	@echo "PASS eco-bench-compare"

# A beat changed, and the end cycle changed, in copies of the release 2.0 RTL's beat files
BENCH_COMPARE_BAD := $(ECO_CHECK_CASES)/bench_compare_bad
eco-bench-compare-bad: $(RTL_RELEASE_WORK)/runs.done
	@for case in outside:beat idle:end; do \
	  run=$${case%%:*}; kind=$${case##*:}; log=$(ECO_CHECKS_DIR)/bench_compare_bad_$$kind.log; \
	  if python3 scripts/bench_compare.py compare --before $(RTL_RELEASE_WORK) --after $(RTL_RELEASE_WORK) --runs $$run \
	      --replace $$run=$(BENCH_COMPARE_BAD)/$${run}_$$kind.beats > $$log 2>&1; then \
	    cat $$log; echo "FAIL eco-bench-compare-bad: the $$kind case passed"; exit 1; fi; \
	  line=$$(grep -E "^  FAIL $$run: .*($$kind)" $$log) || { cat $$log; \
	    echo "FAIL eco-bench-compare-bad: no FAIL line on the $$kind in $$log"; exit 1; }; \
	  echo "$$line"; \
	done
	@echo "PASS eco-bench-compare-bad: a changed beat and a changed end cycle both fail"
