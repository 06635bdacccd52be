# Own checks of release 2.2

PORTS_CHECKS_DIR ?= $(PORTS)/checks
PORTS_BEFORE_DIR ?= $(PORTS)/checks_before
PORTS_NETLIST ?= $(PORTS)/final/mythen_gdc.v
PORTS_SPEF ?= $(PORTS)/final/mythen_gdc.spef
PORTS_BEFORE_NETLIST ?= $(ECO)/final/mythen_gdc.v
PORTS_BEFORE_SPEF ?= $(ECO)/final/mythen_gdc.spef
PORTS_BEFORE_DESIGN ?= $(ECO)/design.json
PORTS_CHECK_CASES := tests/cases/checks
PORTS_CHECK_TARGETS = $(subst check-power-eco,check-power-ports,$(ECO_CHECK_TARGETS))

# The ingress pair may draw its leakage of 0.26 mW and the clock power of its enabled cycles
INGRESS_PAIR_MW ?= 0.6

.PHONY: check-macro-clock-ports check-bad-macro-clock-ports check-bad-macro-clock-ports-case ports-bench-compare \
	ports-bench-compare-bad check-power-ports check-power-ports-before check-bad-power-ingress-pair checks-ports

# design_files DESIGN: the RTL files that a design description names, read when the recipe runs
design_files = $$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))

# Gate-level runs, each clock pin of the gated macros probed with its own enable
PORTS_GATED_MACROS := u_vertex_table.g_table[0].u_table.u_macro u_vertex_table.g_table[1].u_table.u_macro \
	u_fit.u_equations.u_macro u_ingress.g_buffer[0].u_buffer.u_macro u_ingress.g_buffer[1].u_buffer.u_macro
PORTS_GATE_WORK := $(PORTS_CHECKS_DIR)/gate_ports
PORTS_GATE_BEFORE_WORK := $(PORTS_BEFORE_DIR)/gate_eco

# ports_gate_runs WORK, NETLIST
define ports_gate_runs
	@echo "gate runs: $(2) in $(1)"
	python3 scripts/macro_clock_check.py --prepare --pins --checked $(foreach macro,$(PORTS_GATED_MACROS),'$(macro)') \
	  --netlist $(2) --work $(1)
	tools/checks/bench_runs.sh $(BENCH_JOBS) $(1)
	@touch $@
endef

$(PORTS_GATE_WORK)/inputs.sha: FORCE
	$(call refresh_hash,$@,$(PORTS_NETLIST) $(GATE_INPUTS) flow/ports_checks.mk,)

$(PORTS_GATE_WORK)/runs.done: $(PORTS_GATE_WORK)/inputs.sha
	$(call ports_gate_runs,$(PORTS_GATE_WORK),$(PORTS_NETLIST))

$(PORTS_GATE_BEFORE_WORK)/inputs.sha: FORCE
	$(call refresh_hash,$@,$(PORTS_BEFORE_NETLIST) $(GATE_INPUTS) flow/ports_checks.mk,)

$(PORTS_GATE_BEFORE_WORK)/runs.done: $(PORTS_GATE_BEFORE_WORK)/inputs.sha
	$(call ports_gate_runs,$(PORTS_GATE_BEFORE_WORK),$(PORTS_BEFORE_NETLIST))

# Clock edges of the two vertex table pins and the six two-port pins, each against its own enable
check-macro-clock-ports: $(PORTS_GATE_WORK)/runs.done
	python3 scripts/macro_clock_check.py --pins --work $(PORTS_GATE_WORK)

# The release 2.1 netlist clocks both ports of each two-port macro whenever its unit runs,
# so the six two-port pins must fail there and the two vertex table pins must pass
check-bad-macro-clock-ports: $(PORTS_GATE_BEFORE_WORK)/runs.done
	@if python3 scripts/macro_clock_check.py --pins --work $(PORTS_GATE_BEFORE_WORK) > $(PORTS_GATE_BEFORE_WORK)/check.log 2>&1; then \
	  cat $(PORTS_GATE_BEFORE_WORK)/check.log; echo "FAIL check-bad-macro-clock-ports: the release 2.1 netlist passed"; exit 1; fi
	@grep -E '^  (PASS|FAIL) |^FAIL macro_clock' $(PORTS_GATE_BEFORE_WORK)/check.log || { tail -5 $(PORTS_GATE_BEFORE_WORK)/check.log; \
	  echo "FAIL check-bad-macro-clock-ports: no verdict of any pin"; exit 1; }
	@failed=$$(grep -cE '^  FAIL u_(fit\.u_equations|ingress\.g_buffer\[[01]\]\.u_buffer)\.u_macro/[rw]clk ' $(PORTS_GATE_BEFORE_WORK)/check.log); \
	passed=$$(grep -cE '^  PASS u_vertex_table\.g_table\[[01]\]\.u_table\.u_macro/clk ' $(PORTS_GATE_BEFORE_WORK)/check.log); \
	if [ "$$failed" != 6 ] || [ "$$passed" != 2 ]; then \
	  echo "FAIL check-bad-macro-clock-ports: $$failed of 6 two-port pins failed, $$passed of 2 vertex table pins passed"; exit 1; fi
	@echo "PASS check-bad-macro-clock-ports: the check failed the six two-port pins of the release 2.1 netlist and passed its vertex table pins, as it must"

# Hand-written runs in which the equation macro's write clock pin takes one edge with its
# write enable low, at the same time as a read clock edge with the read enable high
MACRO_CLOCK_PORTS_BAD := $(ECO_CHECK_CASES)/macro_clock_ports_bad
MACRO_CLOCK_PORTS_BAD_WORK := $(PORTS_CHECKS_DIR)/macro_clock_ports_bad_case
check-bad-macro-clock-ports-case:
	@rm -rf $(MACRO_CLOCK_PORTS_BAD_WORK)
	@mkdir -p $(MACRO_CLOCK_PORTS_BAD_WORK)
	@cp $(MACRO_CLOCK_PORTS_BAD)/* $(MACRO_CLOCK_PORTS_BAD_WORK)/
	@for output in $(MACRO_CLOCK_PORTS_BAD_WORK)/*.bench.txt; do mv $$output $${output%.bench.txt}.log; done
	@if python3 scripts/macro_clock_check.py --pins --work $(MACRO_CLOCK_PORTS_BAD_WORK) \
	    --out $(PORTS_CHECKS_DIR)/macro_clock_ports_bad > $(PORTS_CHECKS_DIR)/macro_clock_ports_bad.log 2>&1; then \
	  cat $(PORTS_CHECKS_DIR)/macro_clock_ports_bad.log; echo "FAIL check-bad-macro-clock-ports-case: the bad runs passed"; exit 1; fi
	@grep -E '^  FAIL u_fit\.u_equations\.u_macro/wclk \(wen_in\): .* fit_only 1 cycles' $(PORTS_CHECKS_DIR)/macro_clock_ports_bad.log \
	  && grep '^FAIL macro_clock: 1 of 3 checked clock pins' $(PORTS_CHECKS_DIR)/macro_clock_ports_bad.log || { \
	  tail -8 $(PORTS_CHECKS_DIR)/macro_clock_ports_bad.log; echo "FAIL check-bad-macro-clock-ports-case: no FAIL line on the write pin's edge"; exit 1; }
	@echo "PASS check-bad-macro-clock-ports-case: the check failed the hand-written runs, as it must"

# The twelve RTL runs of release 2.1 and of release 2.2
PORTS_RTL_WORK := $(PORTS_CHECKS_DIR)/rtl_ports
PORTS_RTL_BEFORE_WORK := $(PORTS_BEFORE_DIR)/rtl_eco

$(PORTS_RTL_BEFORE_WORK)/inputs.sha: FORCE $(PORTS_BEFORE_DESIGN)
	$(call refresh_hash,$@,$(PORTS_BEFORE_DESIGN) $(call design_files,$(PORTS_BEFORE_DESIGN)) $(BENCH_INPUTS),)

$(PORTS_RTL_BEFORE_WORK)/runs.done: $(PORTS_RTL_BEFORE_WORK)/inputs.sha
	$(call rtl_runs,$(PORTS_RTL_BEFORE_WORK),$(PORTS_BEFORE_DESIGN))

$(PORTS_RTL_WORK)/inputs.sha: FORCE $(PORTS)/design.json
	$(call refresh_hash,$@,$(PORTS)/design.json $(call design_files,$(PORTS)/design.json) $(BENCH_INPUTS),)

$(PORTS_RTL_WORK)/runs.done: $(PORTS_RTL_WORK)/inputs.sha
	$(call rtl_runs,$(PORTS_RTL_WORK),$(PORTS)/design.json)

# Every beat, figure and end cycle of release 2.2 against release 2.1, on RTL and at gate level
ports-bench-compare: $(PORTS_RTL_BEFORE_WORK)/runs.done $(PORTS_RTL_WORK)/runs.done $(PORTS_GATE_BEFORE_WORK)/runs.done \
	  $(PORTS_GATE_WORK)/runs.done
	@echo "ports-bench-compare: RTL, the release 2.1 copy against the release 2.2 copy"
	@python3 scripts/bench_compare.py compare --before $(PORTS_RTL_BEFORE_WORK) --after $(PORTS_RTL_WORK) \
	  --labels release_2.1 release_2.2 > $(PORTS_CHECKS_DIR)/bench_compare_rtl.txt; echo $$? > $(PORTS_CHECKS_DIR)/bench_compare_rtl.status
	@cat $(PORTS_CHECKS_DIR)/bench_compare_rtl.txt
	@echo "ports-bench-compare: gate level, the release 2.1 netlist against the release 2.2 netlist"
	@python3 scripts/bench_compare.py compare --before $(PORTS_GATE_BEFORE_WORK) --after $(PORTS_GATE_WORK) \
	  --labels release_2.1 release_2.2 > $(PORTS_CHECKS_DIR)/bench_compare_gate.txt; echo $$? > $(PORTS_CHECKS_DIR)/bench_compare_gate.status
	@cat $(PORTS_CHECKS_DIR)/bench_compare_gate.txt
	@if [ "$$(cat $(PORTS_CHECKS_DIR)/bench_compare_rtl.status $(PORTS_CHECKS_DIR)/bench_compare_gate.status | tr -d '\n')" != 00 ]; then \
	  echo "FAIL ports-bench-compare"; exit 1; fi
	@echo "PASS ports-bench-compare"

# The bad beat files of release 2.1's comparison, against the release 2.1 RTL's own beats
ports-bench-compare-bad: $(PORTS_RTL_BEFORE_WORK)/runs.done
	@for case in outside:beat idle:end; do \
	  run=$${case%%:*}; kind=$${case##*:}; log=$(PORTS_CHECKS_DIR)/bench_compare_bad_$$kind.log; \
	  if python3 scripts/bench_compare.py compare --before $(PORTS_RTL_BEFORE_WORK) --after $(PORTS_RTL_BEFORE_WORK) --runs $$run \
	      --labels release_2.1 release_2.2 --replace $$run=$(BENCH_COMPARE_BAD)/$${run}_$$kind.beats > $$log 2>&1; then \
	    cat $$log; echo "FAIL ports-bench-compare-bad: the $$kind case passed"; exit 1; fi; \
	  line=$$(grep -E "^  FAIL $$run: .*($$kind)" $$log) || { cat $$log; \
	    echo "FAIL ports-bench-compare-bad: no FAIL line on the $$kind in $$log"; exit 1; }; \
	  echo "$$line"; \
	done
	@echo "PASS ports-bench-compare-bad: a changed beat and a changed end cycle both fail"

# Power by activity with the ingress pair, the equation macro, the vertex table pair and the
# tile cache banks each on rows of their own
PORTS_POWER_GROUPS = --macro-group u_ingress --macro-group u_fit --macro-group u_vertex_table --macro-group u_tile_cache \
	--group-limit-mw u_ingress workload $(INGRESS_PAIR_MW) --group-limit-mw u_ingress fit_only $(INGRESS_PAIR_MW) \
	--group-limit-mw u_vertex_table idle $(VERTEX_TABLE_IDLE_MW)

check-power-ports:
	tools/checks/power_activity.sh $(PORTS_CHECKS_DIR)/power_ports --netlist $(PORTS_NETLIST) --spef $(PORTS_SPEF) \
	  --sdc $(POWER_SDC) --signoff-config $(PORTS_SIGNOFF_CONFIG) $(PORTS_POWER_GROUPS) $(if $(NUM_CORES),--threads $(NUM_CORES))

# The same table of the release 2.1 layout, whose ingress pair is clocked in every cycle of
# its unit, so it must fail the ingress pair limit
PORTS_BEFORE_POWER := $(PORTS_BEFORE_DIR)/power_eco
comma := ,
INGRESS_BEFORE_LINE = ^FAIL power_ratios .* u_ingress macros at workload [0-9.]* mW (at most $(INGRESS_PAIR_MW))$(comma) \
	u_ingress macros at fit_only [0-9.]* mW (at most $(INGRESS_PAIR_MW))
check-power-ports-before:
	@mkdir -p $(PORTS_BEFORE_POWER)
	@if tools/checks/power_activity.sh $(PORTS_BEFORE_POWER) --netlist $(PORTS_BEFORE_NETLIST) --spef $(PORTS_BEFORE_SPEF) \
	    --sdc $(POWER_SDC) --signoff-config $(ECO_SIGNOFF_CONFIG) $(PORTS_POWER_GROUPS) $(if $(NUM_CORES),--threads $(NUM_CORES)) \
	    > $(PORTS_BEFORE_POWER)/check.log 2>&1; then \
	  cat $(PORTS_BEFORE_POWER)/check.log; echo "FAIL check-power-ports-before: the release 2.1 layout met the ingress pair limit"; exit 1; fi
	@sed -n '/^Power by activity/,/^Pins by source/p' $(PORTS_BEFORE_POWER)/check.log
	@grep '$(INGRESS_BEFORE_LINE)' $(PORTS_BEFORE_POWER)/check.log || { tail -20 $(PORTS_BEFORE_POWER)/check.log; \
	  echo "FAIL check-power-ports-before: no FAIL line on the ingress pair"; exit 1; }
	@echo "PASS check-power-ports-before: the release 2.1 layout failed the ingress pair limit, as it must"

# Two ungated two-port macros under u_ingress and one gated elsewhere; the ratio limits are
# loosened so that only the ingress pair can fail the case
INGRESS_PAIR_SPEF = $(PORTS_CHECKS_DIR)/power_ingress_pair.spef
INGRESS_PAIR_LINE = ^FAIL power_ratios idle/full [0-9.]* (at most 1)$(comma) fit-only/full [0-9.]* (at most 1)$(comma) \
	u_ingress macros at workload 12\.[0-9]* mW (at most $(INGRESS_PAIR_MW))$(comma) u_ingress macros at fit_only 12\.[0-9]* mW

$(INGRESS_PAIR_SPEF): $(PORTS_CHECK_CASES)/write_power_ingress_pair_spef.py
	@mkdir -p $(PORTS_CHECKS_DIR)
	python3 $< $@

check-bad-power-ingress-pair: $(INGRESS_PAIR_SPEF)
	@if tools/checks/power_activity.sh $(PORTS_CHECKS_DIR)/bad_power_ingress_pair --netlist $(PORTS_CHECK_CASES)/power_ingress_pair.v \
	    --spef $(INGRESS_PAIR_SPEF) --sdc $(PORTS_CHECK_CASES)/power_ungated.sdc --top power_ingress_pair \
	    --rtl $(PORTS_CHECK_CASES)/power_ingress_pair.v --bench $(PORTS_CHECK_CASES)/power_ingress_pair_tb.sv \
	    --bench-top power_ingress_pair_tb --bench-inc --macros fakeregfile_64x64 --period-ns 0.909 \
	    --idle-limit 1 --fit-limit 1 --macro-group u_ingress --group-limit-mw u_ingress workload $(INGRESS_PAIR_MW) \
	    --group-limit-mw u_ingress fit_only $(INGRESS_PAIR_MW) > $(PORTS_CHECKS_DIR)/$@.log 2>&1; then \
	  cat $(PORTS_CHECKS_DIR)/$@.log; echo "FAIL $@: the bad input passed"; exit 1; fi
	@grep '$(INGRESS_PAIR_LINE)' $(PORTS_CHECKS_DIR)/$@.log || { tail -5 $(PORTS_CHECKS_DIR)/$@.log; \
	  echo "FAIL $@: no FAIL line on the ingress pair"; exit 1; }
	@echo "PASS $@ failed as expected on the ingress pair"

# Every own check of release 2.1's layout on the release 2.2 layout, with the power check above
checks-ports: $(PORTS)/final/mythen_gdc.gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks CHECK_TARGETS='$(PORTS_CHECK_TARGETS)' \
	  CHECKS_DIR=$(PORTS_CHECKS_DIR) PORTS_CHECKS_DIR=$(PORTS_CHECKS_DIR) \
	  FINAL_DEF=$(PORTS)/final/mythen_gdc.def FINAL_NETLIST=$(PORTS_NETLIST) SPEF=$(PORTS_SPEF)
