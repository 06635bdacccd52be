# Release 2.2: a clock gate for each port of the three two-port macros, a second ECO on the
# routed layout of release 2.1. Its patch list names the vertex table patch and then the
# two-port patch; they are applied in that order to a copy of rtl/ of its own, whose synthesis
# is the equivalence reference of its layout. Its stages start from release 2.1's routed
# layout before fill (the output of that ECO's repair stage).

PORTS_PATCH_LIST := eco/release_2.2.patches
PORTS_PATCHES := $(call patch_list,$(PORTS_PATCH_LIST))
PORTS_RTL_FILES := $(addprefix $(PORTS)/src/,$(RTL_FILES))
PORTS_PATCHED_FILES := $(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(PORTS_PATCHES)))
PORTS_SIGNOFF_CONFIG := signoff/mythen_gdc_ports.toml
PORTS_SETTINGS := $(ECO_SETTINGS)|PORT_ECO_[A-Z_]*

.PHONY: ports-rtl ports-synth ports-final ports-arrivals ports-arrivals-bad release-layouts release-layouts-bad signoff-run-ports \
	reset-x-ports equivalence-ports checks-ports ports-bench

# the twice-patched copy of the RTL, and a design description that names it
$(PORTS)/src/inputs.sha: FORCE
	$(call refresh_hash,$@,$(RTL_FILES) $(PORTS_PATCH_LIST) $(PORTS_PATCHES) design.json,)

$(PORTS)/design.json: $(PORTS)/src/inputs.sha
	@rm -rf $(PORTS)/src/rtl
	@mkdir -p $(PORTS)/src
	cp -r rtl $(PORTS)/src/rtl
	for patch in $(PORTS_PATCHES); do patch -s -p1 -d $(PORTS)/src < $$patch || exit 1; done
	python3 -c "import json, sys; design = json.load(open('design.json')); \
	  design['files'] = [sys.argv[1] + '/' + name for name in design['files']]; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(PORTS)/src $@
	@echo "ports: $(words $(PORTS_PATCHES)) patches applied to $(PORTS)/src/rtl, in the order of $(PORTS_PATCH_LIST)"

ports-rtl: $(PORTS)/design.json

# synthesis of the twice-patched copy, the reference of the release 2.2 layout
$(PORTS)/synth/inputs.sha: FORCE $(PORTS)/design.json
	$(call refresh_hash,$@,$(PORTS_RTL_FILES) tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl,$(SYNTH_SETTINGS))

$(PORTS)/synth/mythen_gdc.v: $(PORTS)/synth/inputs.sha
	@echo "ports synth: $(words $(PORTS_RTL_FILES)) RTL files from $(PORTS)/src"
	@rm -rf $(PORTS)/synth/stages $(PORTS)/synth/hints
	$(SYNTHESIZE) $(PORTS)/synth $(PORTS_RTL_FILES) > $(PORTS)/synth/log.txt 2>&1 || (tail -20 $(PORTS)/synth/log.txt; exit 1)
	$(call check_log,$(PORTS)/synth/log.txt)

ports-synth: $(PORTS)/synth/mythen_gdc.v

# the six gates in place of the buffers that clocked only their macro, legalized alone, and
# their nets routed
PORTS_GATE_INPUTS := $(ECO)/layout/3_repair.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/markers.tcl \
	flow/gate_eco/common.tcl flow/port_eco/common.tcl flow/port_eco/gate.tcl $(FUNC_SDC)
$(PORTS)/layout/gate.sha: FORCE $(ECO)/layout/3_repair.def
	$(call refresh_hash,$@,$(PORTS_GATE_INPUTS),$(PORTS_SETTINGS))

$(PORTS)/layout/2_route.def: $(PORTS)/layout/gate.sha
	@echo "ports gate: from $(ECO)/layout/3_repair.odb"
	LOAD_DB=$(ECO)/layout/3_repair.odb RESULTS_DIR=$(PORTS)/layout \
	  $(LAYOUT) flow/port_eco/gate.tcl > $(PORTS)/layout/gate_log.txt 2>&1 || (tail -20 $(PORTS)/layout/gate_log.txt; exit 1)
	$(call check_log,$(PORTS)/layout/gate_log.txt)
	@grep '^port_eco' $(PORTS)/layout/gate_log.txt

# repair on the extracted wires, by buffers and same-footprint cells only, in the functional mode
PORTS_REPAIR_INPUTS := $(PORTS)/layout/2_route.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/markers.tcl \
	flow/gate_eco/common.tcl flow/port_eco/repair.tcl $(FUNC_SDC)
$(PORTS)/layout/repair.sha: FORCE $(PORTS)/layout/2_route.def
	$(call refresh_hash,$@,$(PORTS_REPAIR_INPUTS),$(PORTS_SETTINGS))

$(PORTS)/layout/3_repair.def: $(PORTS)/layout/repair.sha
	@echo "ports repair: from $(PORTS)/layout/2_route.odb"
	LOAD_DB=$(PORTS)/layout/2_route.odb RESULTS_DIR=$(PORTS)/layout \
	  $(LAYOUT) flow/port_eco/repair.tcl > $(PORTS)/layout/repair_log.txt 2>&1 || (tail -20 $(PORTS)/layout/repair_log.txt; exit 1)
	$(call check_log,$(PORTS)/layout/repair_log.txt)
	@grep '^port_eco' $(PORTS)/layout/repair_log.txt

# fill, final views, extraction and the merged GDS, as the flow's own final stage makes them
PORTS_FINAL_INPUTS := $(PORTS)/layout/3_repair.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/final.tcl flow/checks.tcl \
	flow/report_timing.tcl flow/report_shift.tcl flow/markers.tcl flow/gds.py $(FUNC_SDC) $(SHIFT_SDC)
$(PORTS)/final/inputs.sha: FORCE $(PORTS)/layout/3_repair.def
	$(call refresh_hash,$@,$(PORTS_FINAL_INPUTS),$(PORTS_SETTINGS))

$(PORTS)/final/mythen_gdc.gds: $(PORTS)/final/inputs.sha
	@echo "ports final: from $(PORTS)/layout/3_repair.odb"
	LOAD_DB=$(PORTS)/layout/3_repair.odb RESULTS_DIR=$(PORTS)/final \
	  $(LAYOUT) flow/final.tcl > $(PORTS)/final/log.txt 2>&1 || (tail -20 $(PORTS)/final/log.txt; exit 1)
	$(call check_log,$(PORTS)/final/log.txt)
	@grep -E '^(check|final)' $(PORTS)/final/log.txt
	@cat $(PORTS)/final/reports/summary.rpt
	LOAD_DB=$(PORTS)/final/mythen_gdc.odb RESULTS_DIR=$(PORTS)/final \
	  $(LAYOUT) flow/report_shift.tcl > $(PORTS)/final/shift_log.txt 2>&1 || (tail -20 $(PORTS)/final/shift_log.txt; exit 1)
	$(call check_log,$(PORTS)/final/shift_log.txt)
	@cat $(PORTS)/final/reports/shift.rpt
	GDS_DEF=$(abspath $(PORTS)/final/mythen_gdc.def) GDS_OUTPUT=$(abspath $@) GDS_ALLOW_EMPTY='fake.*' \
	  klayout -zz -r flow/gds.py > $(PORTS)/final/gds.log 2>&1 || (tail -20 $(PORTS)/final/gds.log; exit 1)
	@tail -1 $(PORTS)/final/gds.log

ports-final: $(PORTS)/final/mythen_gdc.gds

# at SS and FF, each corner in a session of its own, on release 2.1's layout and on this one:
# the clock arrival at the six two-port clock pins and at the other sinks of each tap, the
# macros' read and input slack, each gate's enable slack, and the tile cache banks' read and
# chip enable slack
PORTS_ARRIVALS := $(PORTS)/arrivals
# port_arrival_step NAME, LAYOUT, PARASITICS, CORNER
define port_arrival_step
	ARRIVAL_CORNER=$(4) ARRIVAL_SPEF=$(3) ARRIVAL_OUTPUT=$(PORTS_ARRIVALS)/$(1)_$(4).txt LOAD_DB=$(2) \
	  $(LAYOUT) flow/port_eco/arrivals.tcl > $(PORTS_ARRIVALS)/$(1)_$(4).log 2>&1 || (tail -20 $(PORTS_ARRIVALS)/$(1)_$(4).log; exit 1)
	$(call check_log,$(PORTS_ARRIVALS)/$(1)_$(4).log)

endef

ports-arrivals: $(ECO)/final/mythen_gdc.gds $(PORTS)/final/mythen_gdc.gds
	@rm -rf $(PORTS_ARRIVALS)
	@mkdir -p $(PORTS_ARRIVALS)
	$(foreach corner,slow fast,$(call port_arrival_step,before,$(ECO)/final/mythen_gdc.odb,$(ECO)/final/mythen_gdc.spef,$(corner)))
	$(foreach corner,slow fast,$(call port_arrival_step,after,$(PORTS)/final/mythen_gdc.odb,$(PORTS)/final/mythen_gdc.spef,$(corner)))
	python3 scripts/port_arrivals.py --floor $(PORT_ECO_SETUP_FLOOR) $(PORTS_ARRIVALS) > $(PORTS_ARRIVALS)/table.txt; status=$$?; cat $(PORTS_ARRIVALS)/table.txt; exit $$status

# the arrival check on the tables of a build with ICGx6p67DC gates (run record of the port
# gate cell), which clocks three ingress pins up to 0.8 ps later at FF than release 2.1
ports-arrivals-bad:
	@mkdir -p $(PORTS)
	@if python3 scripts/port_arrivals.py --floor $(PORT_ECO_SETUP_FLOOR) tests/cases/port_arrivals_bad > $(PORTS)/arrivals_bad.log 2>&1; then \
	  cat $(PORTS)/arrivals_bad.log; echo "ports-arrivals-bad: the arrival check passed gates that clock the ingress buffers late"; exit 1; fi
	@grep 'FAIL port_arrivals: .*u_ingress.* later at FF' $(PORTS)/arrivals_bad.log || { cat $(PORTS)/arrivals_bad.log; exit 1; }
	@echo "ports-arrivals-bad: the arrival check failed the late gates, as it must"

# whole sign-off of the release 2.2 layout
signoff-run-ports: $(PORTS)/final/mythen_gdc.gds $(PORTS)/synth/mythen_gdc.v
	@{ signoff run $(PORTS_SIGNOFF_CONFIG) -D eco=$(ECO) -D ports=$(PORTS) --out $(PORTS)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(PORTS)/signoff.status; } 2>&1 | tee $(PORTS)/signoff.log
	@exit $$(cat $(PORTS)/signoff.status)

# no control output unknown after reset, on the twice-patched copy
reset-x-ports: $(PORTS)/design.json
	python3 scripts/check_reset_x.py --work $(PORTS)/reset_x \
	  $(foreach patched,$(PORTS_PATCHED_FILES),--replace $(patched)=$(PORTS)/src/$(patched))

# equivalence of the release 2.2 final netlist with the twice-patched RTL
equivalence-ports: $(PORTS)/final/mythen_gdc.gds $(PORTS)/synth/mythen_gdc.v
	$(EQUIVALENCE) $(PORTS)/equivalence $(PORTS)/synth/hints $(PORTS)/final/mythen_gdc.v $(PORTS_RTL_FILES)

# the locked testbench's runs on the twice-patched RTL
ports-bench: $(PORTS)/design.json
	signoff run $(PORTS_SIGNOFF_CONFIG) -D ports=$(PORTS) --only lock,design,bench -j $(NUM_CORES) --out $(PORTS)/signoff_bench

# The final DEFs of releases 2.0, 2.1 and 2.2, rebuilt here from their unchanged scripts,
# against those that clean builds of the tags v2.1 and v2.2 write (the layouts that runs r58
# and r66 closed)
RELEASE_LAYOUTS := signoff/reports/release_layouts.sha256
release-layouts: $(FLOW)/final/mythen_gdc.gds $(ECO)/final/mythen_gdc.gds $(PORTS)/final/mythen_gdc.gds
	@grep -v '^#' $(RELEASE_LAYOUTS) | sha256sum -c - || { echo "FAIL release-layouts: a final DEF differs from the tag's"; exit 1; }
	@echo "PASS release-layouts: the release 2.0, 2.1 and 2.2 final DEFs equal those of their tags"

# the comparison with a hash list in which the release 2.1 DEF's hash is changed
release-layouts-bad: $(FLOW)/final/mythen_gdc.gds $(ECO)/final/mythen_gdc.gds
	@mkdir -p $(PORTS)
	@if grep -v '^#' tests/cases/release_layouts_bad.sha256 | sha256sum -c - > $(PORTS)/release_layouts_bad.log 2>&1; then \
	  cat $(PORTS)/release_layouts_bad.log; echo "release-layouts-bad: a changed hash passed"; exit 1; fi
	@grep 'build/eco/final/mythen_gdc.def: FAILED' $(PORTS)/release_layouts_bad.log || { cat $(PORTS)/release_layouts_bad.log; exit 1; }
	@echo "release-layouts-bad: the comparison failed the changed hash, as it must"

# Own checks of release 2.2 against release 2.1

PORTS_BEFORE_DIR ?= $(PORTS)/checks_before
PORTS_BEFORE_NETLIST ?= $(ECO)/final/mythen_gdc.v
PORTS_BEFORE_SPEF ?= $(ECO)/final/mythen_gdc.spef
PORTS_BEFORE_DESIGN ?= $(ECO)/design.json

.PHONY: check-macro-clock-ports check-bad-macro-clock-ports check-bad-macro-clock-ports-case ports-bench-compare \
	ports-bench-compare-bad check-power-ports check-power-ports-before check-bad-power-ingress-pair checks-ports

# design_files DESIGN: the RTL files that a design description names, read when the recipe runs
design_files = $$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))

PORTS_GATE_WORK := $(PORTS_CHECKS_DIR)/gate_ports
PORTS_GATE_BEFORE_WORK := $(PORTS_BEFORE_DIR)/gate_eco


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

# Every own check of release 2.1's layout on the release 2.2 layout, with the power check above
checks-ports: $(PORTS)/final/mythen_gdc.gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks CHECK_TARGETS='$(PORTS_CHECK_TARGETS)' \
	  CHECKS_DIR=$(PORTS_CHECKS_DIR) PORTS_CHECKS_DIR=$(PORTS_CHECKS_DIR) \
	  FINAL_DEF=$(PORTS)/final/mythen_gdc.def FINAL_NETLIST=$(PORTS_NETLIST) SPEF=$(PORTS_SPEF)
