# Own checks

CHECKS_PYTHON ?= python3
CHECKS_DIR ?= build/checks
CHECK_CASES ?= tests/cases/checks
SYNTH_NETLIST_FILE ?= build/flow/synth/mythen_gdc.v
FLOORPLAN_DEF ?= build/flow/floorplan/floorplan.def
FINAL_DEF ?= build/flow/final/mythen_gdc.def
FINAL_NETLIST ?= build/flow/final/mythen_gdc.v
SPEF ?= build/flow/final/mythen_gdc.spef
POWER_SDC ?= flow/constraints/func.sdc
ECO ?= build/eco
ECO_NETLIST ?= $(ECO)/final/mythen_gdc.v
ECO_SPEF ?= $(ECO)/final/mythen_gdc.spef
ECO_SIGNOFF_CONFIG ?= signoff/mythen_gdc_eco.toml

# The vertex table pair may draw its leakage of 0.26 mW and the clear after reset at idle
VERTEX_TABLE_IDLE_MW ?= 0.45

CHECK_TARGETS = check-power check-slvt check-clock-gating check-scan-four-state check-utilization
ECO_CHECK_TARGETS = $(subst check-power,check-power-eco,$(CHECK_TARGETS))
CHECK_BAD_TARGETS = check-bad-power check-bad-power-verilator check-bad-slvt check-bad-clock-gating check-bad-scan-shift \
	check-bad-scan-macro check-bad-scan-four-state check-bad-utilization check-bad-utilization-core \
	check-bad-power-macro-pair

.PHONY: checks checks-bad-inputs check-power-verilator check-power-eco $(CHECK_TARGETS) $(CHECK_BAD_TARGETS)

# Run every check, and fail at the end if any failed
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks"

check-power:
	tools/checks/power_activity.sh $(CHECKS_DIR)/power --netlist $(FINAL_NETLIST) --spef $(SPEF) \
	  --sdc $(POWER_SDC) $(if $(NUM_CORES),--threads $(NUM_CORES))

check-power-eco:
	tools/checks/power_activity.sh $(CHECKS_DIR)/power_eco --netlist $(ECO_NETLIST) --spef $(ECO_SPEF) \
	  --sdc $(POWER_SDC) --signoff-config $(ECO_SIGNOFF_CONFIG) --unit-macros u_vertex_table \
	  --unit-macros-idle-mw $(VERTEX_TABLE_IDLE_MW) $(if $(NUM_CORES),--threads $(NUM_CORES))

check-power-verilator:
	$(CHECKS_PYTHON) scripts/power_ratios.py --netlist $(FINAL_NETLIST) --spef $(SPEF) \
	  --sdc $(POWER_SDC) --work $(CHECKS_DIR)/power_verilator $(if $(NUM_CORES),--threads $(NUM_CORES))

check-slvt:
	$(CHECKS_PYTHON) scripts/check_slvt.py $(FINAL_DEF)

check-clock-gating:
	$(CHECKS_PYTHON) scripts/check_clock_gating.py $(FINAL_DEF)

check-scan:
	$(CHECKS_PYTHON) scripts/scan_shift_sim.py $(FINAL_NETLIST) --work $(CHECKS_DIR)/scan

check-scan-four-state:
	tools/checks/scan_shift_four_state.sh $(FINAL_NETLIST) $(CHECKS_DIR)/scan_four_state

check-utilization:
	$(CHECKS_PYTHON) scripts/check_utilization.py $(FLOORPLAN_DEF) --netlist $(SYNTH_NETLIST_FILE)

# Each check must fail on its bad input with the expected line
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@if $(2) > $(CHECKS_DIR)/$@.log 2>&1; then echo "FAIL $@: the bad input passed"; exit 1; fi
	@grep -q "$(1)" $(CHECKS_DIR)/$@.log || { tail -5 $(CHECKS_DIR)/$@.log; echo "FAIL $@: no line '$(1)'"; exit 1; }
	@echo "PASS $@ failed as expected: $(1)"
endef

checks-bad-inputs: $(CHECK_BAD_TARGETS)

POWER_BAD_SPEF = $(CHECKS_DIR)/power_ungated.spef
POWER_BAD_CASE = --netlist $(CHECK_CASES)/power_ungated.v --spef $(POWER_BAD_SPEF) \
	--sdc $(CHECK_CASES)/power_ungated.sdc --top power_ungated --rtl $(CHECK_CASES)/power_ungated.v \
	--bench $(CHECK_CASES)/power_ungated_tb.sv --bench-top power_ungated_tb --bench-inc --macros --period-ns 0.909

$(POWER_BAD_SPEF): $(CHECK_CASES)/write_power_ungated_spef.py
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) $< $@

check-bad-power: $(POWER_BAD_SPEF)
	$(call expect_failure,FAIL power_ratios idle/full 0.5,tools/checks/power_activity.sh \
	  $(CHECKS_DIR)/bad_power $(POWER_BAD_CASE))

check-bad-power-verilator: $(POWER_BAD_SPEF)
	$(call expect_failure,FAIL power_ratios idle/full 0.5,$(CHECKS_PYTHON) scripts/power_ratios.py \
	  $(POWER_BAD_CASE) --work $(CHECKS_DIR)/bad_power_verilator)

# Loosen the ratio limits so that only the vertex table pair at idle can fail the case
comma := ,
POWER_PAIR_LINE = FAIL power_ratios idle/full [0-9.]* (at most 1)$(comma) fit-only/full [0-9.]* (at most 1)$(comma) \
	u_vertex_table macros at idle 6.1[0-9]* mW (at most 0.45)

POWER_PAIR_SPEF = $(CHECKS_DIR)/power_macro_pair.spef

$(POWER_PAIR_SPEF): $(CHECK_CASES)/write_power_macro_pair_spef.py
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) $< $@

check-bad-power-macro-pair: $(POWER_PAIR_SPEF)
	$(call expect_failure,$(POWER_PAIR_LINE),tools/checks/power_activity.sh \
	  $(CHECKS_DIR)/bad_power_macro_pair --netlist $(CHECK_CASES)/power_macro_pair.v \
	  --spef $(POWER_PAIR_SPEF) --sdc $(CHECK_CASES)/power_ungated.sdc --top power_macro_pair \
	  --rtl $(CHECK_CASES)/power_macro_pair.v --bench $(CHECK_CASES)/power_macro_pair_tb.sv \
	  --bench-top power_macro_pair_tb --bench-inc --macros fakeram_256x64 --period-ns 0.909 \
	  --idle-limit 1 --fit-limit 1 --unit-macros u_vertex_table --unit-macros-idle-mw $(VERTEX_TABLE_IDLE_MW))

check-bad-slvt:
	$(call expect_failure,FAIL slvt_share 50.00%,$(CHECKS_PYTHON) scripts/check_slvt.py $(CHECK_CASES)/slvt_heavy.v)

check-bad-clock-gating:
	$(call expect_failure,FAIL clock_gated_flops 25.00%,$(CHECKS_PYTHON) scripts/check_clock_gating.py \
	  $(CHECK_CASES)/clock_gating_low.v)

check-bad-scan-shift:
	$(call expect_failure,FAIL scan_shift: [0-9]* of [0-9]* shifted bits wrong,$(CHECKS_PYTHON) scripts/scan_shift_sim.py \
	  $(CHECK_CASES)/scan_enable_stuck.v --work $(CHECKS_DIR)/bad_scan_shift)

check-bad-scan-macro:
	$(call expect_failure,FAIL scan_shift: a macro enable is high during shift,$(CHECKS_PYTHON) scripts/scan_shift_sim.py \
	  $(CHECK_CASES)/scan_macro_enabled.v --work $(CHECKS_DIR)/bad_scan_macro)

check-bad-scan-four-state:
	$(call expect_failure,FAIL scan_shift_four_state: [0-9]* errors,tools/checks/scan_shift_four_state.sh \
	  $(CHECK_CASES)/scan_enable_stuck.v $(CHECKS_DIR)/bad_scan_four_state)

check-bad-utilization:
	$(call expect_failure,FAIL core_utilization 72.29%,$(CHECKS_PYTHON) scripts/check_utilization.py \
	  $(CHECK_CASES)/utilization_high.def)

check-bad-utilization-core:
	$(call expect_failure,FAIL core_utilization: the DEF's core differs,$(CHECKS_PYTHON) scripts/check_utilization.py \
	  $(CHECK_CASES)/utilization_other_core.def)

