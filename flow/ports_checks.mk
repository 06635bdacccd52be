# Own checks of the gated two-port macros

PORTS_CHECKS_DIR ?= $(PORTS)/checks
PORTS_NETLIST ?= $(PORTS)/final/mythen_gdc.v
PORTS_SPEF ?= $(PORTS)/final/mythen_gdc.spef
PORTS_CHECK_CASES := tests/cases/checks
PORTS_CHECK_TARGETS = $(subst check-power-eco,check-power-ports,$(ECO_CHECK_TARGETS))

# The ingress pair may draw its leakage of 0.26 mW and the clock power of its enabled cycles
INGRESS_PAIR_MW ?= 0.6

.PHONY: check-bad-macro-clock-ports-case check-power-ports check-bad-power-ingress-pair

# Gate-level runs, each clock pin of the gated macros probed with its own enable
PORTS_GATED_MACROS := u_vertex_table.g_table[0].u_table.u_macro u_vertex_table.g_table[1].u_table.u_macro \
	u_fit.u_equations.u_macro u_ingress.g_buffer[0].u_buffer.u_macro u_ingress.g_buffer[1].u_buffer.u_macro

# ports_gate_runs WORK, NETLIST
define ports_gate_runs
	@echo "gate runs: $(2) in $(1)"
	python3 scripts/macro_clock_check.py --prepare --pins --checked $(foreach macro,$(PORTS_GATED_MACROS),'$(macro)') \
	  --netlist $(2) --work $(1)
	tools/checks/bench_runs.sh $(BENCH_JOBS) $(1)
	@touch $@
endef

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

# Power by activity with the ingress pair, the equation macro, the vertex table pair and the
# tile cache banks each on rows of their own
PORTS_POWER_GROUPS = --macro-group u_ingress --macro-group u_fit --macro-group u_vertex_table --macro-group u_tile_cache \
	--group-limit-mw u_ingress workload $(INGRESS_PAIR_MW) --group-limit-mw u_ingress fit_only $(INGRESS_PAIR_MW) \
	--group-limit-mw u_vertex_table idle $(VERTEX_TABLE_IDLE_MW)

check-power-ports:
	tools/checks/power_activity.sh $(PORTS_CHECKS_DIR)/power_ports --netlist $(PORTS_NETLIST) --spef $(PORTS_SPEF) \
	  --sdc $(POWER_SDC) --signoff-config $(PORTS_SIGNOFF_CONFIG) $(PORTS_POWER_GROUPS) $(if $(NUM_CORES),--threads $(NUM_CORES))

comma := ,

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
