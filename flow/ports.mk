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
