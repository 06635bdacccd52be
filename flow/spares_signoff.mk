# Sign-off and release checks of the layout with its spare cells

SPARES_SIGNOFF_CONFIG := signoff/mythen_gdc_spares.toml
SPARES_CHECKS_DIR ?= $(SPARES)/checks

.PHONY: signoff-run-spares equivalence-spares power-bound check-macro-clock-spares

# whole sign-off of the layout with its spare cells
signoff-run-spares: $(SPARES)/final/mythen_gdc.gds $(FLOW)/synth/mythen_gdc.v
	@{ signoff run $(SPARES_SIGNOFF_CONFIG) -D flow=$(FLOW) -D spares=$(SPARES) --out $(SPARES)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(SPARES)/signoff.status; } 2>&1 | tee $(SPARES)/signoff.log
	@exit $$(cat $(SPARES)/signoff.status)

# equivalence of the final netlist with the RTL
equivalence-spares: $(SPARES)/final/mythen_gdc.gds $(FLOW)/synth/mythen_gdc.v
	$(EQUIVALENCE) $(SPARES)/equivalence $(FLOW)/synth/hints $(SPARES)/final/mythen_gdc.v $(RTL_FILES)

# Power and drop with every 256x64 macro counted at no less than 3.5 mW: copies of the limits
# and of the configuration, in which the limits add 3.37 mW (3.5 mW less the view's leakage)
# to the figure of fakeram_256x64 and the configuration includes the copy. The locked limits
# and figures stay as they are; this run is a bound, reported beside them.
POWER_BOUND := $(SPARES)/power_bound
POWER_BOUND_ADDED_MW := 3.37
power-bound: $(SPARES)/final/mythen_gdc.gds $(FLOW)/synth/mythen_gdc.v
	@rm -rf $(POWER_BOUND)
	@mkdir -p $(POWER_BOUND)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  pattern = r'^macro_mw\.fakeram_256x64 = ([0-9.]+)$$'; \
	  found = re.findall(pattern, text, re.M); \
	  assert len(found) == 1, 'power-bound: no single figure of fakeram_256x64 in the limits'; \
	  bound = round(float(found[0]) + float(sys.argv[2]), 4); \
	  open(sys.argv[3], 'w').write(re.sub(pattern, 'macro_mw.fakeram_256x64 = %g' % bound, text, flags=re.M)); \
	  print('power-bound: fakeram_256x64 counts %s + %s = %g mW above its view' % (found[0], sys.argv[2], bound))" \
	  signoff/mythen_gdc.limits.toml $(POWER_BOUND_ADDED_MW) $(POWER_BOUND)/mythen_gdc.limits.toml
	sed 's|"signoff/mythen_gdc.limits.toml"|"$(POWER_BOUND)/mythen_gdc.limits.toml"|' $(SPARES_SIGNOFF_CONFIG) > $(POWER_BOUND)/mythen_gdc_spares.toml
	@changed=$$(diff signoff/mythen_gdc.limits.toml $(POWER_BOUND)/mythen_gdc.limits.toml | grep -c '^[<>]'); \
	  if [ "$$changed" != 2 ]; then echo "FAIL power-bound: the limits' copy differs in $$changed lines, not one"; exit 1; fi; \
	  changed=$$(diff $(SPARES_SIGNOFF_CONFIG) $(POWER_BOUND)/mythen_gdc_spares.toml | grep -c '^[<>]'); \
	  if [ "$$changed" != 2 ]; then echo "FAIL power-bound: the configuration's copy differs in $$changed lines, not one"; exit 1; fi
	@{ signoff run $(POWER_BOUND)/mythen_gdc_spares.toml -D flow=$(FLOW) -D spares=$(SPARES) --only power,ir \
	    --out $(POWER_BOUND)/signoff -j $(NUM_CORES); echo $$? > $(POWER_BOUND)/signoff.status; } 2>&1 | tee $(POWER_BOUND)/signoff.log
	@python3 -c "import json, sys; report = json.load(open(sys.argv[1])); figures = report['figures']; \
	  [print('power-bound: %s %s' % (name, figures[name])) for name in ('power_mw', 'macro_power_mw', 'ir_drop_pct', 'ir_drop_mv')]" \
	  $(POWER_BOUND)/signoff/report.json
	@exit $$(cat $(POWER_BOUND)/signoff.status)

# The workload, fit-only and idle runs on the final netlist, each clock pin of the gated
# macros probed with its own enable
SPARES_NETLIST ?= $(SPARES)/final/mythen_gdc.v
SPARES_GATE_WORK := $(SPARES_CHECKS_DIR)/gate_spares

$(SPARES_GATE_WORK)/inputs.sha: FORCE
	$(call refresh_hash,$@,$(SPARES_NETLIST) $(GATE_INPUTS) flow/ports_checks.mk,)

$(SPARES_GATE_WORK)/runs.done: $(SPARES_GATE_WORK)/inputs.sha
	$(call ports_gate_runs,$(SPARES_GATE_WORK),$(SPARES_NETLIST))

# clock edges of the eight gated macro pins, each against its own enable
check-macro-clock-spares: $(SPARES_GATE_WORK)/runs.done
	python3 scripts/macro_clock_check.py --pins --work $(SPARES_GATE_WORK)

# picture of the spare clusters on the final layout, drawn again whenever it is asked for
doc/spares.png: $(SPARES)/final/mythen_gdc.gds flow/spare_picture.py FORCE
	PICTURE_DEF=$(abspath $(SPARES)/final/mythen_gdc.def) PICTURE_PNG=$(abspath $@) klayout -zz -r flow/spare_picture.py \
	  > $(SPARES)/final/spares_picture.log 2>&1 || (tail -5 $(SPARES)/final/spares_picture.log; exit 1)
	@grep '^spares:' $(SPARES)/final/spares_picture.log
