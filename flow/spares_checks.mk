# Own checks of the layout with its spare cells

SPARES ?= build/spares
SPARES_CHECKS_DIR ?= $(SPARES)/checks
SPARES_SIGNOFF_CONFIG ?= signoff/mythen_gdc_spares.toml
SPARES_PLAN ?= $(SPARES)/layout/reports/plan.rpt
SPARES_SCAN_CASES := tests/cases/spares_scan
SPARES_VIEWS_CASE := tests/cases/spares_views
SPARES_DEF_CASE := tests/cases/spares_check

.PHONY: check-spares check-bad-spares check-bad-scan-spares check-bad-scan-gate-spares check-bad-views-spares checks-spares \
	checks-bad-spares

# spares_expect_failure LOG, COMMAND, EXPECTED: the command must fail and print every line of EXPECTED
define spares_expect_failure
	@mkdir -p $(dir $(1))
	@echo "$@: $(notdir $(basename $(1)))"
	@if $(2) > $(1) 2>&1; then cat $(1); echo "FAIL $@: the bad input passed"; exit 1; fi
	@missing=0; while read -r line; do \
	  if grep -qF -- "$$line" $(1); then echo "  seen: $$line"; else echo "  not seen: $$line"; missing=1; fi; \
	done < $(3); \
	if [ $$missing -ne 0 ]; then tail -20 $(1); echo "FAIL $@: not every expected line"; exit 1; fi
endef

# Every spare input on its cluster's tie net, no spare output connected, every cluster in its square
check-spares:
	python3 scripts/check_spares.py $(SPARES)/final/mythen_gdc.def --plan $(SPARES_PLAN)

# A small layout of two clusters passes, and each copy with one fault fails on it
SPARES_DEF_WORK = $(SPARES_CHECKS_DIR)/bad_spares
SPARES_DEF_FAULTS := open_input output_connected foreign_driver outside_square missing_cluster
check-bad-spares:
	@mkdir -p $(SPARES_DEF_WORK)
	@python3 $(SPARES_DEF_CASE)/write_spares_def.py $(SPARES_DEF_WORK)/none.def
	@python3 scripts/check_spares.py $(SPARES_DEF_WORK)/none.def --plan $(SPARES_DEF_CASE)/plan.rpt > $(SPARES_DEF_WORK)/none.log 2>&1 \
	  || { cat $(SPARES_DEF_WORK)/none.log; echo "FAIL $@: the clean case failed"; exit 1; }
	@tail -1 $(SPARES_DEF_WORK)/none.log
	@for fault in $(SPARES_DEF_FAULTS); do \
	  python3 $(SPARES_DEF_CASE)/write_spares_def.py $(SPARES_DEF_WORK)/$$fault.def --fault $$fault || exit 1; \
	  if python3 scripts/check_spares.py $(SPARES_DEF_WORK)/$$fault.def --plan $(SPARES_DEF_CASE)/plan.rpt \
	      > $(SPARES_DEF_WORK)/$$fault.log 2>&1; then \
	    cat $(SPARES_DEF_WORK)/$$fault.log; echo "FAIL $@: the $$fault case passed"; exit 1; fi; \
	  line=$$(grep -F "$$(sed -n "s/^$$fault: //p" $(SPARES_DEF_CASE)/expected.txt)" $(SPARES_DEF_WORK)/$$fault.log) \
	    || { tail -5 $(SPARES_DEF_WORK)/$$fault.log; echo "FAIL $@: the $$fault case failed without its line"; exit 1; }; \
	  echo "  $$fault: $$(printf '%s' "$$line" | sed 's/^ *//')"; \
	done
	@echo "PASS $@: the clean case passed and every bad case failed on its fault"

# Spares with one functional flop off the chain, and a spare flop on the functional clock
check-bad-scan-spares:
	@mkdir -p $(SPARES_CHECKS_DIR)
	python3 scripts/scan_shift_sim.py $(SPARES_SCAN_CASES)/spares_clean.v --work $(SPARES_CHECKS_DIR)/scan_spares_clean \
	  --threads $(NUM_CORES) > $(SPARES_CHECKS_DIR)/scan_spares_clean.log 2>&1 \
	  || { tail -20 $(SPARES_CHECKS_DIR)/scan_spares_clean.log; echo "FAIL $@: the clean case failed"; exit 1; }
	@grep -E '^(scan_shift|PASS)' $(SPARES_CHECKS_DIR)/scan_spares_clean.log
	$(call spares_expect_failure,$(SPARES_CHECKS_DIR)/scan_flop_off_chain.log,python3 scripts/scan_shift_sim.py \
	  $(SPARES_SCAN_CASES)/flop_off_chain.v --work $(SPARES_CHECKS_DIR)/scan_flop_off_chain,$(SPARES_SCAN_CASES)/flop_off_chain.expected)
	$(call spares_expect_failure,$(SPARES_CHECKS_DIR)/scan_spare_clock_live.log,python3 scripts/scan_shift_sim.py \
	  $(SPARES_SCAN_CASES)/spare_clock_live.v --work $(SPARES_CHECKS_DIR)/scan_spare_clock_live,$(SPARES_SCAN_CASES)/spare_clock_live.expected)
	@echo "PASS $@: the clean case passed and both bad cases failed"

# Spares with one functional clock gate whose test input is tied, in both simulators
check-bad-scan-gate-spares:
	$(call spares_expect_failure,$(SPARES_CHECKS_DIR)/scan_gate_test_tied.log,python3 scripts/scan_shift_sim.py \
	  $(SPARES_SCAN_CASES)/gate_test_tied.v --work $(SPARES_CHECKS_DIR)/scan_gate_test_tied --threads $(NUM_CORES),$(SPARES_SCAN_CASES)/gate_test_tied.expected)
	$(call spares_expect_failure,$(SPARES_CHECKS_DIR)/scan_four_state_gate_test_tied.log,tools/checks/scan_shift_four_state.sh \
	  $(SPARES_SCAN_CASES)/gate_test_tied.v $(SPARES_CHECKS_DIR)/scan_four_state_gate_test_tied,$(SPARES_SCAN_CASES)/gate_test_tied.expected)
	@echo "PASS $@ failed as expected"

# Views of a small block with spares, one functional flop unclocked and one spare flop with its clock open
check-bad-views-spares:
	@rm -rf $(SPARES_CHECKS_DIR)/views_case && mkdir -p $(SPARES_CHECKS_DIR) && cp -r $(SPARES_VIEWS_CASE) $(SPARES_CHECKS_DIR)/views_case && \
	  mv $(SPARES_CHECKS_DIR)/views_case/mythen_gdc_spef.txt $(SPARES_CHECKS_DIR)/views_case/mythen_gdc.spef
	$(call spares_expect_failure,$(SPARES_CHECKS_DIR)/views_spares.log,python3 scripts/views_check.py --views $(SPARES_CHECKS_DIR)/views_case \
	  --work $(SPARES_CHECKS_DIR)/views_spares --corners slow --modes func --layout '$(LAYOUT)' --faults '$(LOG_FAULTS)',$(SPARES_VIEWS_CASE)/expected.txt)
	@echo "PASS $@ failed as expected"

checks-bad-spares: check-bad-spares check-bad-scan-spares check-bad-scan-gate-spares check-bad-views-spares

# Every own check of the final layout, with the power table of the gated macros
checks-spares: $(SPARES)/final/mythen_gdc.gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks CHECK_TARGETS='$(PORTS_CHECK_TARGETS)' \
	  CHECKS_DIR=$(SPARES_CHECKS_DIR) PORTS_CHECKS_DIR=$(SPARES_CHECKS_DIR) \
	  FINAL_DEF=$(SPARES)/final/mythen_gdc.def FINAL_NETLIST=$(SPARES)/final/mythen_gdc.v SPEF=$(SPARES)/final/mythen_gdc.spef \
	  PORTS_NETLIST=$(SPARES)/final/mythen_gdc.v PORTS_SPEF=$(SPARES)/final/mythen_gdc.spef \
	  PORTS_SIGNOFF_CONFIG=$(SPARES_SIGNOFF_CONFIG)
