# Release 2.1: the vertex table's macro clock gates as an ECO on the routed layout of release 2.0.
# These stages and checks ran at the tag v2.3 (commit 4447d23), whose rtl/ was release 2.0's
# frozen RTL. Since release 2.4, rtl/ holds the gates of releases 2.1 and 2.2 itself and the
# flow builds them from synthesis, so this file is not included in the build.

# release 2.1: the vertex table's macro clock gates as an ECO on the routed layout of release 2.0
# The RTL of release 2.0 stays as it is. The patches that the release's list names are applied,
# in the list's order, to a copy of rtl/ of its own, whose synthesis is the equivalence
# reference of the ECO layout, and the ECO's stages start from the flow's routed layout before fill.
# patch_list FILE: the patches that a release's list names, in its order
patch_list = $(addprefix eco/,$(shell sed -e 's/#.*//' $(1)))
ECO_PATCH_LIST := eco/release_2.1.patches
ECO_PATCHES := $(call patch_list,$(ECO_PATCH_LIST))
ECO_RTL_FILES := $(addprefix $(ECO)/src/,$(RTL_FILES))
ECO_PATCHED_FILES := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES))
ECO_SIGNOFF_CONFIG := signoff/mythen_gdc_eco.toml
ECO_SETTINGS := $(ROUTE_SETTINGS)|GATE_ECO_[A-Z_]*

# the patched copy of the RTL, and a design description that names it
$(ECO)/src/inputs.sha: FORCE
	$(call refresh_hash,$@,$(RTL_FILES) $(ECO_PATCH_LIST) $(ECO_PATCHES) design.json,)

$(ECO)/design.json: $(ECO)/src/inputs.sha
	@rm -rf $(ECO)/src/rtl
	@mkdir -p $(ECO)/src
	cp -r rtl $(ECO)/src/rtl
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO)/src < $$patch || exit 1; done
	python3 -c "import json, sys; design = json.load(open('design.json')); \
	  design['files'] = [sys.argv[1] + '/' + name for name in design['files']]; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(ECO)/src $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied to $(ECO)/src/rtl"

eco-rtl: $(ECO)/design.json

# synthesis of the patched copy, the reference of the ECO layout
$(ECO)/synth/inputs.sha: FORCE $(ECO)/design.json
	$(call refresh_hash,$@,$(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl,$(SYNTH_SETTINGS))

$(ECO)/synth/mythen_gdc.v: $(ECO)/synth/inputs.sha
	@echo "eco synth: $(words $(ECO_RTL_FILES)) RTL files from $(ECO)/src"
	@rm -rf $(ECO)/synth/stages $(ECO)/synth/hints
	$(SYNTHESIZE) $(ECO)/synth $(ECO_RTL_FILES) > $(ECO)/synth/log.txt 2>&1 || (tail -20 $(ECO)/synth/log.txt; exit 1)
	$(call check_log,$(ECO)/synth/log.txt)

eco-synth: $(ECO)/synth/mythen_gdc.v

# the gates in place of the chains, legalized alone, and their nets routed
ECO_GATE_INPUTS := $(FLOW)/eco/eco.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/markers.tcl \
	flow/gate_eco/common.tcl flow/gate_eco/gate.tcl $(FUNC_SDC)
$(ECO)/layout/gate.sha: FORCE $(FLOW)/eco/eco.def
	$(call refresh_hash,$@,$(ECO_GATE_INPUTS),$(ECO_SETTINGS))

$(ECO)/layout/2_route.def: $(ECO)/layout/gate.sha
	@echo "eco gate: from $(FLOW)/eco/eco.odb"
	LOAD_DB=$(FLOW)/eco/eco.odb RESULTS_DIR=$(ECO)/layout \
	  $(LAYOUT) flow/gate_eco/gate.tcl > $(ECO)/layout/gate_log.txt 2>&1 || (tail -20 $(ECO)/layout/gate_log.txt; exit 1)
	$(call check_log,$(ECO)/layout/gate_log.txt)
	@grep '^gate_eco' $(ECO)/layout/gate_log.txt

# repair on the extracted wires, by buffers and same-footprint cells only
ECO_REPAIR_INPUTS := $(ECO)/layout/2_route.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/markers.tcl \
	flow/gate_eco/common.tcl flow/gate_eco/repair.tcl $(FUNC_SDC)
$(ECO)/layout/repair.sha: FORCE $(ECO)/layout/2_route.def
	$(call refresh_hash,$@,$(ECO_REPAIR_INPUTS),$(ECO_SETTINGS))

$(ECO)/layout/3_repair.def: $(ECO)/layout/repair.sha
	@echo "eco repair: from $(ECO)/layout/2_route.odb"
	LOAD_DB=$(ECO)/layout/2_route.odb RESULTS_DIR=$(ECO)/layout \
	  $(LAYOUT) flow/gate_eco/repair.tcl > $(ECO)/layout/repair_log.txt 2>&1 || (tail -20 $(ECO)/layout/repair_log.txt; exit 1)
	$(call check_log,$(ECO)/layout/repair_log.txt)
	@grep '^gate_eco' $(ECO)/layout/repair_log.txt

# fill, final views, extraction and the merged GDS, as the flow's own final stage makes them
ECO_FINAL_INPUTS := $(ECO)/layout/3_repair.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/final.tcl flow/checks.tcl \
	flow/report_timing.tcl flow/report_shift.tcl flow/markers.tcl flow/gds.py $(FUNC_SDC) $(SHIFT_SDC)
$(ECO)/final/inputs.sha: FORCE $(ECO)/layout/3_repair.def
	$(call refresh_hash,$@,$(ECO_FINAL_INPUTS),$(ECO_SETTINGS))

$(ECO)/final/mythen_gdc.gds: $(ECO)/final/inputs.sha
	@echo "eco final: from $(ECO)/layout/3_repair.odb"
	LOAD_DB=$(ECO)/layout/3_repair.odb RESULTS_DIR=$(ECO)/final \
	  $(LAYOUT) flow/final.tcl > $(ECO)/final/log.txt 2>&1 || (tail -20 $(ECO)/final/log.txt; exit 1)
	$(call check_log,$(ECO)/final/log.txt)
	@grep -E '^(check|final)' $(ECO)/final/log.txt
	@cat $(ECO)/final/reports/summary.rpt
	LOAD_DB=$(ECO)/final/mythen_gdc.odb RESULTS_DIR=$(ECO)/final \
	  $(LAYOUT) flow/report_shift.tcl > $(ECO)/final/shift_log.txt 2>&1 || (tail -20 $(ECO)/final/shift_log.txt; exit 1)
	$(call check_log,$(ECO)/final/shift_log.txt)
	@cat $(ECO)/final/reports/shift.rpt
	GDS_DEF=$(abspath $(ECO)/final/mythen_gdc.def) GDS_OUTPUT=$(abspath $@) GDS_ALLOW_EMPTY='fake.*' \
	  klayout -zz -r flow/gds.py > $(ECO)/final/gds.log 2>&1 || (tail -20 $(ECO)/final/gds.log; exit 1)
	@tail -1 $(ECO)/final/gds.log

eco-final: $(ECO)/final/mythen_gdc.gds

# clock arrival at the vertex table macros and the other sinks of each tap, at SS and FF,
# on the layout of release 2.0 and on the ECO layout, each corner in a session of its own
ECO_ARRIVALS := $(ECO)/arrivals
# arrival_step NAME, LAYOUT, PARASITICS, CORNER
define arrival_step
	ARRIVAL_CORNER=$(4) ARRIVAL_SPEF=$(3) ARRIVAL_OUTPUT=$(ECO_ARRIVALS)/$(1)_$(4).txt LOAD_DB=$(2) \
	  $(LAYOUT) flow/gate_eco/arrivals.tcl > $(ECO_ARRIVALS)/$(1)_$(4).log 2>&1 || (tail -20 $(ECO_ARRIVALS)/$(1)_$(4).log; exit 1)
	$(call check_log,$(ECO_ARRIVALS)/$(1)_$(4).log)

endef

eco-arrivals: $(FLOW)/final/mythen_gdc.gds $(ECO)/final/mythen_gdc.gds
	@rm -rf $(ECO_ARRIVALS)
	@mkdir -p $(ECO_ARRIVALS)
	$(foreach corner,slow fast,$(call arrival_step,before,$(FLOW)/final/mythen_gdc.odb,$(FLOW)/final/mythen_gdc.spef,$(corner)))
	$(foreach corner,slow fast,$(call arrival_step,after,$(ECO)/final/mythen_gdc.odb,$(ECO)/final/mythen_gdc.spef,$(corner)))
	python3 scripts/eco_arrivals.py $(ECO_ARRIVALS) > $(ECO_ARRIVALS)/table.txt; status=$$?; cat $(ECO_ARRIVALS)/table.txt; exit $$status

# the arrival check on the tables of an ICGx4 build (run r56), which clocks both macros late at FF
eco-arrivals-bad:
	@mkdir -p $(ECO)
	@if python3 scripts/eco_arrivals.py tests/cases/eco_arrivals_bad > $(ECO)/arrivals_bad.log 2>&1; then \
	  cat $(ECO)/arrivals_bad.log; echo "eco-arrivals-bad: the arrival check passed a gate that clocks the macros late"; exit 1; fi
	@grep 'FAIL eco_arrivals: .* later at FF' $(ECO)/arrivals_bad.log || { cat $(ECO)/arrivals_bad.log; exit 1; }
	@echo "eco-arrivals-bad: the arrival check failed the late gate, as it must"

.PHONY: eco-rtl eco-synth eco-final eco-arrivals eco-arrivals-bad signoff-run-eco reset-x-eco equivalence-eco checks-eco eco-bench

signoff-run-eco: $(ECO)/final/mythen_gdc.gds $(ECO)/synth/mythen_gdc.v
	@{ signoff run $(ECO_SIGNOFF_CONFIG) -D flow=$(FLOW) -D eco=$(ECO) --out $(ECO)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(ECO)/signoff.status; } 2>&1 | tee $(ECO)/signoff.log
	@exit $$(cat $(ECO)/signoff.status)

reset-x-eco: $(ECO)/design.json
	python3 scripts/check_reset_x.py --work $(ECO)/reset_x \
	  $(foreach patched,$(ECO_PATCHED_FILES),--replace $(patched)=$(ECO)/src/$(patched))

# equivalence of the ECO's final netlist with the patched RTL
equivalence-eco: $(ECO)/final/mythen_gdc.gds $(ECO)/synth/mythen_gdc.v
	$(EQUIVALENCE) $(ECO)/equivalence $(ECO)/synth/hints $(ECO)/final/mythen_gdc.v $(ECO_RTL_FILES)

# the project's own checks on the ECO layout
checks-eco: $(ECO)/final/mythen_gdc.gds
	$(MAKE) --no-print-directory checks CHECK_TARGETS='$(ECO_CHECK_TARGETS)' CHECKS_DIR=$(ECO)/checks \
	  FINAL_DEF=$(ECO)/final/mythen_gdc.def FINAL_NETLIST=$(ECO)/final/mythen_gdc.v SPEF=$(ECO)/final/mythen_gdc.spef

# the ECO, on its patched copy of the RTL: the locked testbench's runs
eco-bench: $(ECO)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) -D eco=$(ECO) --only lock,design,bench -j $(NUM_CORES) --out $(ECO)/signoff_bench

# Gate-level checks of release 2.1 against release 2.0

MACRO_NETLIST ?= $(ECO)/final/mythen_gdc.v
RELEASE_NETLIST ?= $(FLOW)/final/mythen_gdc.v
GATE_ECO_WORK := $(ECO_CHECKS_DIR)/gate_eco
GATE_RELEASE_WORK := $(ECO_CHECKS_DIR)/gate_release
RTL_RELEASE_WORK := $(ECO_CHECKS_DIR)/rtl_release
RTL_ECO_WORK := $(ECO_CHECKS_DIR)/rtl_eco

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
