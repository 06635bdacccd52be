# Survivor 18 of sign-off's mutants, which inverts the test enable of the equation macro's
# read gate. It only adds clock edges at the macro's read clock pin while the read enable is
# low, where the macro keeps its read data. Sign-off's proof cuts the macro out and counts
# its clock pin as an output, so the mutant is neither proved nor set aside. This check
# stands in: the twelve bench runs of the RTL with the mutant in place give every beat,
# figure and end cycle of the runs without it.

MUTANT_CASES := tests/cases/mutant_survivor_18
MUTANT_WORK := $(FLOW)/mutant_survivor_18
MUTANT_BASE_WORK := $(MUTANT_WORK)/rtl

# mutant_runs NAME, PATCH: a copy of the RTL with one more patch, and its runs
define mutant_runs
	@rm -rf $(MUTANT_WORK)/$(1)
	@mkdir -p $(MUTANT_WORK)/$(1)/src
	cp -r rtl $(MUTANT_WORK)/$(1)/src/rtl
	patch -s -p1 -d $(MUTANT_WORK)/$(1)/src < $(2)
	python3 -c "import json, sys; design = json.load(open('design.json')); root = sys.argv[1]; \
	  design['files'] = [root + '/' + name for name in design['files']]; \
	  patched = [root + '/' + line[6:].strip() for line in open(sys.argv[2]) if line.startswith('+++ b/')]; \
	  design['files'] = [name for name in patched if name not in design['files']] + design['files']; \
	  json.dump(design, open(sys.argv[3], 'w'), indent=2)" \
	  $(MUTANT_WORK)/$(1)/src $(2) $(MUTANT_WORK)/$(1)/design.json
	python3 scripts/bench_compare.py prepare --design $(MUTANT_WORK)/$(1)/design.json --work $(MUTANT_WORK)/$(1)/runs
	tools/checks/bench_runs.sh $(BENCH_JOBS) $(MUTANT_WORK)/$(1)/runs
endef

.PHONY: mutant-survivor-18 mutant-survivor-18-bad

# the twelve runs of the RTL as it stands, the reference of both comparisons
$(MUTANT_BASE_WORK)/inputs.sha: FORCE
	$(call refresh_hash,$@,$(RTL_FILES) $(BENCH_INPUTS),)

$(MUTANT_BASE_WORK)/runs.done: $(MUTANT_BASE_WORK)/inputs.sha
	$(call rtl_runs,$(MUTANT_BASE_WORK),design.json)

mutant-survivor-18: $(MUTANT_BASE_WORK)/runs.done
	$(call mutant_runs,survivor_18,$(MUTANT_CASES)/survivor_18.patch)
	python3 scripts/bench_compare.py compare --before $(MUTANT_BASE_WORK) --after $(MUTANT_WORK)/survivor_18/runs \
	  --labels rtl survivor_18

# The same runs with the read gate never open, which must differ
mutant-survivor-18-bad: $(MUTANT_BASE_WORK)/runs.done
	$(call mutant_runs,read_gate_closed,$(MUTANT_CASES)/read_gate_closed.patch)
	@if python3 scripts/bench_compare.py compare --before $(MUTANT_BASE_WORK) --after $(MUTANT_WORK)/read_gate_closed/runs \
	    --labels rtl read_gate_closed > $(MUTANT_WORK)/read_gate_closed.log 2>&1; then \
	  cat $(MUTANT_WORK)/read_gate_closed.log; echo "mutant-survivor-18-bad: the runs with the read gate closed passed"; exit 1; fi
	@grep -m3 'FAIL' $(MUTANT_WORK)/read_gate_closed.log
	@echo "mutant-survivor-18-bad: the comparison failed the closed read gate, as it must"
