# Gate-level run helpers and the bad case of the macro clock check

ECO_CHECKS_DIR ?= $(ECO)/checks
ECO_CHECK_CASES := tests/cases
BENCH_JOBS = $(or $(NUM_CORES),4)
BENCH_INPUTS := design.json $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
	$(wildcard tb/models/*.sv) scripts/bench_compare.py scripts/netlist_reader.py tools/checks/bench_runs.sh
GATE_INPUTS := $(BENCH_INPUTS) scripts/macro_clock_check.py

.PHONY: check-bad-macro-clock-case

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
