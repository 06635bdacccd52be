# Mythen-GDC build

include flow/config.mk
include tools/tools.mk

FLOW := build/flow
ECO := build/eco
PORTS := build/ports
SPARES := build/spares
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# the design's defines (the lane count among them), as NAME=VALUE words for synthesis and the equivalence step
export RTL_DEFINES := $(shell python3 -c "import json; d = json.load(open('design.json')).get('defines') or {}; print(' '.join(f'{k}={v}' for k, v in d.items()))")
SIGNOFF_CONFIG := signoff/mythen_gdc.toml

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route eco final views views-check-bad signoff signoff-run reset-x picture equivalence equivalence-final check-equivalence-bad early check-floorplan check-floorplan-bad check-floorplan-bad-die bench bench-lanes unit-fit cases test clean FORCE

all: place

# Each stage keeps a hash of its inputs' content and runs again only when that hash changes.
# A stage's hash is taken after the stage before it is up to date.
# refresh_hash FILE, INPUTS, SETTINGS
define refresh_hash
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@env | grep -E '^($(3))=' | sort | sha256sum >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef
SYNTH_SETTINGS := DESIGN_NAME|SYNTH_VT|RTL_DEFINES
FLOORPLAN_SETTINGS := $(SYNTH_SETTINGS)|DIE_AREA|CORE_AREA|CORE_MARGIN|MACRO_[A-Z_]*|TAP_DISTANCE|BUMP_[A-Z_]*|M[A-Z]*_ROUTING_LAYER
PLACE_SETTINGS := $(FLOORPLAN_SETTINGS)|SCAN_CHAINS|PLACE_[A-Z_]*|REPAIR_[A-Z_]*
CTS_SETTINGS := $(PLACE_SETTINGS)|CTS_[A-Z_]*|HOLD_MARGIN|SLEW_MARGIN
ROUTE_SETTINGS := $(CTS_SETTINGS)|ROUTE_[A-Z_]*

# synthesis
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl
$(FLOW)/synth/inputs.sha: FORCE
	$(call refresh_hash,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(FLOW)/synth/mythen_gdc.v: $(FLOW)/synth/inputs.sha
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	@rm -rf $(FLOW)/synth/stages $(FLOW)/synth/hints
	$(SYNTHESIZE) $(FLOW)/synth $(RTL_FILES) > $(FLOW)/synth/log.txt 2>&1 || (tail -20 $(FLOW)/synth/log.txt; exit 1)
	$(call check_log,$(FLOW)/synth/log.txt)
	python3 flow/unit_cells.py $@ > $(FLOW)/synth/units.txt
	@cat $(FLOW)/synth/units.txt

synth: $(FLOW)/synth/mythen_gdc.v

# floorplan, pins, taps, scan swap and power grid
FLOORPLAN_INPUTS := $(FLOW)/synth/mythen_gdc.v flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/floorplan.tcl flow/macros.tcl \
	flow/pins.tcl flow/scan_swap.tcl flow/power_grid.tcl flow/checks.tcl $(FUNC_SDC)
$(FLOW)/floorplan/inputs.sha: FORCE $(FLOW)/synth/mythen_gdc.v
	$(call refresh_hash,$@,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOW)/floorplan/floorplan.def: $(FLOW)/floorplan/inputs.sha
	@echo "floorplan: from $(FLOW)/synth/mythen_gdc.v"
	SYNTH_NETLIST=$(FLOW)/synth/mythen_gdc.v RESULTS_DIR=$(FLOW)/floorplan \
	  $(LAYOUT) flow/floorplan.tcl > $(FLOW)/floorplan/log.txt 2>&1 || (tail -20 $(FLOW)/floorplan/log.txt; exit 1)
	$(call check_log,$(FLOW)/floorplan/log.txt)
	@grep -E "^(outline|cells|check|scan|bumps)" $(FLOW)/floorplan/log.txt

floorplan: $(FLOW)/floorplan/floorplan.def

# scan stitch, global and detailed placement
PLACE_INPUTS := $(FLOW)/floorplan/floorplan.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/place.tcl flow/scan_stitch.tcl \
	flow/pins.tcl flow/checks.tcl flow/report_place.tcl $(FUNC_SDC)
$(FLOW)/place/inputs.sha: FORCE $(FLOW)/floorplan/floorplan.def
	$(call refresh_hash,$@,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(FLOW)/place/place.def: $(FLOW)/place/inputs.sha
	@echo "place: from $(FLOW)/floorplan/floorplan.odb"
	LOAD_DB=$(FLOW)/floorplan/floorplan.odb RESULTS_DIR=$(FLOW)/place \
	  $(LAYOUT) flow/place.tcl > $(FLOW)/place/log.txt 2>&1 || (tail -20 $(FLOW)/place/log.txt; exit 1)
	$(call check_log,$(FLOW)/place/log.txt)
	@grep -E '^(scan stitch|check)' $(FLOW)/place/log.txt
	@grep -E '^(worst|tns|Design|cells)' $(FLOW)/place/reports/summary.rpt

place: $(FLOW)/place/place.def

# clock tree, repair at both corners
CTS_INPUTS := $(FLOW)/place/place.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/cts.tcl flow/scan_restitch.tcl flow/checks.tcl \
	flow/report_timing.tcl $(FUNC_SDC)
$(FLOW)/cts/inputs.sha: FORCE $(FLOW)/place/place.def
	$(call refresh_hash,$@,$(CTS_INPUTS),$(CTS_SETTINGS))

$(FLOW)/cts/cts.def: $(FLOW)/cts/inputs.sha
	@echo "cts: from $(FLOW)/place/place.odb"
	LOAD_DB=$(FLOW)/place/place.odb RESULTS_DIR=$(FLOW)/cts \
	  $(LAYOUT) flow/cts.tcl > $(FLOW)/cts/log.txt 2>&1 || (tail -20 $(FLOW)/cts/log.txt; exit 1)
	$(call check_log,$(FLOW)/cts/log.txt)
	@grep -E '^(clock tree|check)' $(FLOW)/cts/log.txt
	@cat $(FLOW)/cts/reports/summary.rpt

cts: $(FLOW)/cts/cts.def

# global route and repair on its wires, which stops on overflow or a setup miss
GRT_INPUTS := $(FLOW)/cts/cts.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/grt.tcl flow/checks.tcl \
	flow/report_timing.tcl $(FUNC_SDC)
$(FLOW)/grt/inputs.sha: FORCE $(FLOW)/cts/cts.def
	$(call refresh_hash,$@,$(GRT_INPUTS),$(ROUTE_SETTINGS))

$(FLOW)/grt/grt.odb: $(FLOW)/grt/inputs.sha
	@echo "grt: from $(FLOW)/cts/cts.odb"
	LOAD_DB=$(FLOW)/cts/cts.odb RESULTS_DIR=$(FLOW)/grt \
	  $(LAYOUT) flow/grt.tcl > $(FLOW)/grt/log.txt 2>&1 || (tail -20 $(FLOW)/grt/log.txt; exit 1)
	$(call check_log,$(FLOW)/grt/log.txt)
	@grep -E '^(global route|check)' $(FLOW)/grt/log.txt
	@cat $(FLOW)/grt/reports/summary.rpt

grt: $(FLOW)/grt/grt.odb

# detailed route
ROUTE_INPUTS := $(FLOW)/grt/grt.odb flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/route.tcl flow/markers.tcl $(FUNC_SDC)
$(FLOW)/route/inputs.sha: FORCE $(FLOW)/grt/grt.odb
	$(call refresh_hash,$@,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(FLOW)/route/route.def: $(FLOW)/route/inputs.sha
	@echo "route: from $(FLOW)/grt/grt.odb"
	LOAD_DB=$(FLOW)/grt/grt.odb RESULTS_DIR=$(FLOW)/route \
	  $(LAYOUT) flow/route.tcl > $(FLOW)/route/log.txt 2>&1 || (tail -20 $(FLOW)/route/log.txt; exit 1)
	$(call check_log,$(FLOW)/route/log.txt)
	@grep -E '^route' $(FLOW)/route/log.txt

route: $(FLOW)/route/route.def

# repair on the routed wires and route the changed nets again
ECO_INPUTS := $(FLOW)/route/route.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/eco.tcl flow/markers.tcl $(FUNC_SDC)
$(FLOW)/eco/inputs.sha: FORCE $(FLOW)/route/route.def
	$(call refresh_hash,$@,$(ECO_INPUTS),$(ROUTE_SETTINGS))

$(FLOW)/eco/eco.def: $(FLOW)/eco/inputs.sha
	@echo "eco: from $(FLOW)/route/route.odb"
	LOAD_DB=$(FLOW)/route/route.odb RESULTS_DIR=$(FLOW)/eco \
	  $(LAYOUT) flow/eco.tcl > $(FLOW)/eco/log.txt 2>&1 || (tail -20 $(FLOW)/eco/log.txt; exit 1)
	$(call check_log,$(FLOW)/eco/log.txt)
	@grep -E '^(eco|worst)' $(FLOW)/eco/log.txt

eco: $(FLOW)/eco/eco.def

# fill, final views, extraction and the merged GDS
FINAL_INPUTS := $(FLOW)/eco/eco.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/final.tcl flow/checks.tcl \
	flow/report_timing.tcl flow/report_shift.tcl flow/markers.tcl flow/gds.py $(FUNC_SDC) $(SHIFT_SDC)
$(FLOW)/final/inputs.sha: FORCE $(FLOW)/eco/eco.def
	$(call refresh_hash,$@,$(FINAL_INPUTS),$(ROUTE_SETTINGS))

$(FLOW)/final/mythen_gdc.gds: $(FLOW)/final/inputs.sha
	@echo "final: from $(FLOW)/eco/eco.odb"
	LOAD_DB=$(FLOW)/eco/eco.odb RESULTS_DIR=$(FLOW)/final \
	  $(LAYOUT) flow/final.tcl > $(FLOW)/final/log.txt 2>&1 || (tail -20 $(FLOW)/final/log.txt; exit 1)
	$(call check_log,$(FLOW)/final/log.txt)
	@grep -E '^(check|final)' $(FLOW)/final/log.txt
	@cat $(FLOW)/final/reports/summary.rpt
	LOAD_DB=$(FLOW)/final/mythen_gdc.odb RESULTS_DIR=$(FLOW)/final \
	  $(LAYOUT) flow/report_shift.tcl > $(FLOW)/final/shift_log.txt 2>&1 || (tail -20 $(FLOW)/final/shift_log.txt; exit 1)
	$(call check_log,$(FLOW)/final/shift_log.txt)
	@cat $(FLOW)/final/reports/shift.rpt
	GDS_DEF=$(abspath $(FLOW)/final/mythen_gdc.def) GDS_OUTPUT=$(abspath $@) GDS_ALLOW_EMPTY='fake.*' \
	  klayout -zz -r flow/gds.py > $(FLOW)/final/gds.log 2>&1 || (tail -20 $(FLOW)/final/gds.log; exit 1)
	@tail -1 $(FLOW)/final/gds.log

final: $(FLOW)/final/mythen_gdc.gds

# hold buffers by path class on the final layout, and the hold that repair found after the clock tree
.PHONY: report-hold
report-hold: $(FLOW)/final/mythen_gdc.gds
	LOAD_DB=$(FLOW)/cts/cts_hold_start.odb HOLD_PARASITICS=placement HOLD_MARGIN=$(CTS_HOLD_MARGIN) RESULTS_DIR=$(FLOW)/cts \
	  $(LAYOUT) flow/report_hold.tcl > $(FLOW)/cts/hold_log.txt 2>&1 || (tail -20 $(FLOW)/cts/hold_log.txt; exit 1)
	$(call check_log,$(FLOW)/cts/hold_log.txt)
	@cat $(FLOW)/cts/reports/hold.rpt
	LOAD_DB=$(FLOW)/final/mythen_gdc.odb HOLD_PARASITICS=$(FLOW)/final/mythen_gdc.spef RESULTS_DIR=$(FLOW)/final \
	  $(LAYOUT) flow/report_hold.tcl > $(FLOW)/final/hold_log.txt 2>&1 || (tail -20 $(FLOW)/final/hold_log.txt; exit 1)
	$(call check_log,$(FLOW)/final/hold_log.txt)
	@cat $(FLOW)/final/reports/hold.rpt

# hand-off views: GDS, abstract, netlist, parasitics, and a timing view and the constraints
# of each mode at each corner, then each read back in fresh sessions
# The release hands off the layout with its spare cells.
VIEW_LAYOUT = $(SPARES)/final
VIEWS = $(SPARES)/views
VIEWS_WORK = $(SPARES)/views_work
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SETTINGS = VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) LOAD_DB=$(VIEW_LAYOUT)/mythen_gdc.odb

# view_step LOG, SETTINGS: one session of the layout tool on the final layout
define view_step
	$(VIEW_SETTINGS) $(2) $(LAYOUT) flow/views.tcl > $(VIEWS_WORK)/$(1).log 2>&1 || (tail -20 $(VIEWS_WORK)/$(1).log; exit 1)
	$(call check_log,$(VIEWS_WORK)/$(1).log)
	@grep '^views:' $(VIEWS_WORK)/$(1).log

endef

# The parasitics are extracted in OpenROAD, as sign-off extracts them, because the layout
# tool's own extraction gave the final layout's nets 21% more capacitance on average. The
# abstract's obstructions are cut back to the L, since the layout tool blocks the whole
# bounding box, notch included. The timing views take constraints without the input
# driving cell, which would count the library's buffer into every arc of the view.
views: $(VIEW_LAYOUT)/mythen_gdc.gds
	@rm -rf $(VIEWS) $(VIEWS_WORK)
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(VIEW_LAYOUT)/mythen_gdc.gds $(VIEW_LAYOUT)/mythen_gdc.v $(VIEWS)/
	VIEW_STEP=parasitics VIEW_DEF=$(VIEW_LAYOUT)/mythen_gdc.def $(VIEW_SETTINGS) \
	  openroad -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/parasitics.log 2>&1 || (tail -20 $(VIEWS_WORK)/parasitics.log; exit 1)
	$(call check_log,$(VIEWS_WORK)/parasitics.log)
	$(call view_step,abstract,VIEW_STEP=abstract VIEW_CORNER=slow)
	python3 scripts/views_lef.py --def $(VIEW_LAYOUT)/mythen_gdc.def $(VIEWS)/mythen_gdc.lef
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call view_step,$(mode)_$(corner),VIEW_STEP=constraints VIEW_CORNER=$(corner) VIEW_MODE=$(mode) VIEW_SDC=flow/constraints/$(mode).sdc)))
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  python3 scripts/views_sdc.py --written $(VIEWS_WORK)/$${mode}_$$corner.sdc --arrival $(VIEWS_WORK)/$${mode}_$$corner.arrival \
	    --mode $$mode --corner $$corner --output $(VIEWS)/mythen_gdc_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	  for mode in $(VIEW_MODES); do \
	    grep -v '^set_driving_cell' $(VIEWS)/mythen_gdc_$${mode}_$$corner.sdc > $(VIEWS_WORK)/timing_view_$${mode}_$$corner.sdc; \
	  done; \
	done
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call view_step,liberty_$(mode)_$(corner),VIEW_STEP=liberty VIEW_CORNER=$(corner) VIEW_MODE=$(mode) VIEW_SDC=$(VIEWS_WORK)/timing_view_$(mode)_$(corner).sdc)))
	python3 scripts/views_check.py --views $(VIEWS) --work $(VIEWS_WORK) --corners '$(VIEW_CORNERS)' --modes '$(VIEW_MODES)' \
	  --layout '$(LAYOUT)' --faults '$(LOG_FAULTS)'
	@ls -l $(VIEWS)

# the read-back on a copy of the views with the bad ones of tests/cases/views_bad in place,
# which must fail with each line that the case expects
VIEWS_BAD = $(SPARES)/views_bad
views-check-bad:
	@test -f $(VIEWS)/mythen_gdc_slow.lib || (echo "views-check-bad: run make views first"; exit 1)
	@rm -rf $(VIEWS_BAD) $(VIEWS_BAD)_work
	@mkdir -p $(VIEWS_BAD) $(VIEWS_BAD)_work
	@for view in $(VIEWS)/*; do ln -s $(abspath $(VIEWS))/$$(basename $$view) $(VIEWS_BAD)/; done
	@for view in tests/cases/views_bad/mythen_gdc*; do rm $(VIEWS_BAD)/$$(basename $$view); cp $$view $(VIEWS_BAD)/; done
	@if python3 scripts/views_check.py --views $(VIEWS_BAD) --work $(VIEWS_BAD)_work --corners '$(VIEW_CORNERS)' \
	    --modes '$(VIEW_MODES)' --layout '$(LAYOUT)' --faults '$(LOG_FAULTS)' > $(VIEWS_BAD)_work/check.log 2>&1; then \
	  cat $(VIEWS_BAD)_work/check.log; echo "views-check-bad: the read-back passed bad views"; exit 1; fi
	@missing=0; while read -r line; do \
	  if grep -qF -- "$$line" $(VIEWS_BAD)_work/check.log; then echo "views-check-bad: seen: $$line"; \
	  else echo "views-check-bad: not seen: $$line"; missing=1; fi; \
	done < tests/cases/views_bad/expected.txt; \
	if [ $$missing -ne 0 ]; then cat $(VIEWS_BAD)_work/check.log; exit 1; fi
	@echo "views-check-bad: the read-back failed the bad views, as it must"

# picture of the routed layout, drawn again whenever it is asked for
doc/layout.png: $(SPARES)/final/mythen_gdc.gds flow/layout_picture.py FORCE
	PICTURE_GDS=$(abspath $<) PICTURE_PNG=$(abspath $@) klayout -zz -r flow/layout_picture.py > $(SPARES)/final/picture.log 2>&1
	@tail -1 $(SPARES)/final/picture.log

# picture of the lanes, their window registers, the pixel output and its pins on the routed layout
doc/lanes.png: $(SPARES)/final/mythen_gdc.gds flow/lane_picture.py FORCE
	PICTURE_DEF=$(abspath $(SPARES)/final/mythen_gdc.def) PICTURE_PNG=$(abspath $@) klayout -zz -r flow/lane_picture.py > $(SPARES)/final/lanes.log 2>&1
	@grep '^lanes:' $(SPARES)/final/lanes.log

# layout picture
$(FLOW)/place/place.png: $(FLOW)/place/place.def flow/picture.py
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) klayout -zz -r flow/picture.py > $(FLOW)/place/picture.log 2>&1

picture: $(FLOW)/place/place.png

# equivalence of the placed netlist with the RTL
equivalence: $(FLOW)/place/place.def
	$(EQUIVALENCE) $(FLOW)/equivalence $(FLOW)/synth/hints $(FLOW)/place/place.v $(RTL_FILES)

# equivalence of the final netlist with the RTL, after the clock tree, the chains' second stitch and every repair
equivalence-final: $(FLOW)/final/mythen_gdc.gds
	$(EQUIVALENCE) $(FLOW)/equivalence_final $(FLOW)/synth/hints $(FLOW)/final/mythen_gdc.v $(RTL_FILES)

# the equivalence step's refusal of RTL that reads past the end of an array
check-equivalence-bad: $(FLOW)/place/place.def
	@mkdir -p $(FLOW)
	@if $(EQUIVALENCE) $(FLOW)/equivalence_bad $(FLOW)/synth/hints $(FLOW)/place/place.v \
	    $(filter-out rtl/gdc_cg_planner.sv,$(RTL_FILES)) tests/cases/equivalence_bad/gdc_cg_planner.sv \
	    > $(FLOW)/equivalence_bad.log 2>&1; then \
	  tail -5 $(FLOW)/equivalence_bad.log; echo "check-equivalence-bad: the step passed a read past an array"; exit 1; fi
	@grep -F "$(EQUIVALENCE_OPEN_LINE)" $(FLOW)/equivalence_bad.log || { tail -5 $(FLOW)/equivalence_bad.log; \
	  echo "check-equivalence-bad: no line '$(EQUIVALENCE_OPEN_LINE)'"; exit 1; }
	@echo "check-equivalence-bad: the step refused the read past the array, as it must"

# sign-off's early checks of constraints and taps on the placed layout
early: $(FLOW)/place/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place/place.def

# floorplan and scan targets, and the check's own failure on a bad layout
check-floorplan: $(FLOW)/place/place.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --outline $(FLOW)/floorplan/outline.txt

check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/place.def \
	    --config tests/cases/floorplan_bad/config.mk --outline tests/cases/floorplan_bad/outline.txt; then \
	  echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	else echo "check-floorplan-bad: the check failed the bad layout, as it must"; fi

BAD_DIE_LINE := die corner 2 is (276480, 86400), the frozen one (275400, 85860)
check-floorplan-bad-die:
	@mkdir -p $(FLOW)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad_die/place.def --config flow/config.mk \
	    --outline tests/cases/floorplan_bad_die/outline.txt > $(FLOW)/check_floorplan_bad_die.log 2>&1; then \
	  cat $(FLOW)/check_floorplan_bad_die.log; echo "check-floorplan-bad-die: the check passed a moved die"; exit 1; fi
	@grep -F "$(BAD_DIE_LINE)" $(FLOW)/check_floorplan_bad_die.log || { cat $(FLOW)/check_floorplan_bad_die.log; \
	  echo "check-floorplan-bad-die: no line '$(BAD_DIE_LINE)'"; exit 1; }
	@echo "check-floorplan-bad-die: the check failed the moved die, as it must"

# testbench through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(FLOW)/signoff_bench

# The twelve runs on RTL built with another lane count, in a copy of the tracked files
# whose design.json sets GDC_LANES to BENCH_LANES. The copy has no lock to compare with.
BENCH_LANES ?= 2
LANES_COPY = $(FLOW)/lanes_$(BENCH_LANES)
bench-lanes:
	@case "$(BENCH_LANES)" in 1|2|3) ;; *) echo "bench-lanes: BENCH_LANES must be 1, 2 or 3"; exit 1;; esac
	@rm -rf $(LANES_COPY)
	@mkdir -p $(LANES_COPY)
	git ls-files -z | xargs -0 cp --parents -t $(LANES_COPY)
	python3 -c "import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design['defines']['GDC_LANES'] = int(sys.argv[2]); json.dump(design, open(path, 'w'), indent=2)" \
	  $(LANES_COPY)/design.json $(BENCH_LANES)
	@echo "bench-lanes: $$(git ls-files | wc -l) files copied to $(LANES_COPY), GDC_LANES $(BENCH_LANES)"
	@{ cd $(LANES_COPY) && signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(NUM_CORES) --out $(abspath $(LANES_COPY))/build/signoff_bench; \
	  echo $$? > $(abspath $(LANES_COPY))/signoff.status; } 2>&1 | tee $(LANES_COPY)/signoff.log
	@grep -h '^FIGURE' $(LANES_COPY)/build/signoff_bench/bench/run.test=workload.log $(LANES_COPY)/build/signoff_bench/bench/run.test=mirror.log || true
	@exit $$(cat $(LANES_COPY)/signoff.status)

# Lost cycles of the reference warp by cause, from a probe bound into the design beside the
# locked testbench, at the design.json lane count. LOSS_LEVEL=1 reads the tile cache of 1.0.1.
LOSS_DIR = $(FLOW)/loss_count
LOSS_LEVEL ?= 0
LOSS_LANES := $(shell python3 -c "import json; print(json.load(open('design.json'))['defines']['GDC_LANES'])")
.PHONY: loss-count
loss-count:
	@mkdir -p $(LOSS_DIR)
	@echo "loss-count: building the testbench and the probe at $(LOSS_LANES) lanes"
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DGDC_LANES=$(LOSS_LANES) \
	  $(if $(filter 1,$(LOSS_LEVEL)),-DGDC_LOSS_LEVEL) \
	  --top-module mythen_gdc_tb --Mdir $(LOSS_DIR)/obj $(RTL_FILES) tb/models/fakeram_256x64.sv \
	  tb/models/fakeregfile_64x64.sv $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
	  tests/perf/gdc_loss_probe.sv -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(LOSS_DIR)/build.log 2>&1 || (tail -20 $(LOSS_DIR)/build.log; exit 1)
	@for run in workload mirror; do \
	  echo "loss-count: run $$run"; \
	  $(LOSS_DIR)/obj/Vmythen_gdc_tb +test=$$run +period_ns=0.909 > $(LOSS_DIR)/$$run.log 2>&1; \
	  grep -q '^BENCH PASS' $(LOSS_DIR)/$$run.log || { tail -5 $(LOSS_DIR)/$$run.log; echo "loss-count: $$run did not pass"; exit 1; }; \
	  grep -q '^LOSS test' $(LOSS_DIR)/$$run.log || { echo "loss-count: no table from $$run"; exit 1; }; \
	  grep -h '^FIGURE .*lane_rate\|^bench: first warp\|^LOSS' $(LOSS_DIR)/$$run.log; \
	done

# the reference model's own tests
.PHONY: model-tests
model-tests:
	cd model && python3 -m unittest discover -s tests -t .

# test cases and the fit engine's unit vectors, from the reference model
cases:
	python3 model/gen_cases.py
	python3 model/gen_fit_vectors.py

# unit testbench of the fit engine against the reference model's vectors
FIT_UNIT_FILES := tests/unit/gdc_fit_tb.sv $(wildcard rtl/gdc_fit*.sv) rtl/gdc_clock_gate.sv rtl/gdc_sram_2p64x64.sv \
	tb/models/fakeregfile_64x64.sv
unit-fit:
	@mkdir -p $(FLOW)/unit_fit
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module gdc_fit_tb --Mdir $(FLOW)/unit_fit \
	  $(FIT_UNIT_FILES) -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(FLOW)/unit_fit/build.log 2>&1 \
	  || (tail -20 $(FLOW)/unit_fit/build.log; exit 1)
	$(FLOW)/unit_fit/Vgdc_fit_tb

# unit testbench of the warp path at one, two and three lanes, in the simulator and in
# four states, failing if any run fails
UNIT_WARP_RTL := $(RTL_FILES)
UNIT_WARP_LANES := 1 2 3
UNIT_WARP_DIR = $(FLOW)/unit_warp
UNIT_WARP_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv \
	-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: unit-warp
unit-warp:
	@mkdir -p $(UNIT_WARP_DIR)
	@failed=""; \
	for lanes in $(UNIT_WARP_LANES); do \
	  echo "unit-warp: building at $$lanes lanes"; \
	  if ! verilator --binary --timing --assert -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style -DGDC_LANES=$$lanes \
	      --top-module gdc_warp_tb --Mdir $(UNIT_WARP_DIR)/lanes_$$lanes tests/unit/gdc_warp_tb.sv $(UNIT_WARP_RTL) \
	      $(UNIT_WARP_MODELS) > $(UNIT_WARP_DIR)/build_$$lanes.log 2>&1; then \
	    tail -20 $(UNIT_WARP_DIR)/build_$$lanes.log; failed="$$failed build_$$lanes"; continue; \
	  fi; \
	  $(UNIT_WARP_DIR)/lanes_$$lanes/Vgdc_warp_tb > $(UNIT_WARP_DIR)/run_$$lanes.log 2>&1; \
	  grep -E '^(gdc_warp_tb|UNIT)|%Error' $(UNIT_WARP_DIR)/run_$$lanes.log; \
	  if grep -q '%Error' $(UNIT_WARP_DIR)/run_$$lanes.log \
	      || ! grep -E '^UNIT (PASS|FAIL)' $(UNIT_WARP_DIR)/run_$$lanes.log | tail -1 | grep -q '^UNIT PASS'; then \
	    echo "unit-warp: FAIL at $$lanes lanes, see $(UNIT_WARP_DIR)/run_$$lanes.log"; failed="$$failed lanes_$$lanes"; \
	  else echo "unit-warp: PASS at $$lanes lanes"; fi; \
	done; \
	for lanes in $(UNIT_WARP_LANES); do \
	  tools/checks/unit_warp_four_state.sh $$lanes $(UNIT_WARP_DIR)/four_state_$$lanes $(UNIT_WARP_RTL) \
	    || failed="$$failed four_state_$$lanes"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-warp: failed:$$failed"; exit 1; fi; \
	echo "unit-warp: every run passed"

# the unit testbench must fail on a tile cache whose abort keeps the lane pointers
UNIT_WARP_BAD = $(FLOW)/unit_warp_bad
.PHONY: unit-warp-bad
unit-warp-bad:
	@rm -rf $(UNIT_WARP_BAD)
	@mkdir -p $(UNIT_WARP_BAD)
	cp -r rtl $(UNIT_WARP_BAD)/rtl
	patch -s -p1 -d $(UNIT_WARP_BAD) < tests/cases/unit_warp_bad/abort_keeps_pointer.patch
	@if $(MAKE) --no-print-directory unit-warp UNIT_WARP_LANES=2 UNIT_WARP_DIR=$(UNIT_WARP_BAD)/run \
	    UNIT_WARP_RTL="$(addprefix $(UNIT_WARP_BAD)/,$(RTL_FILES))" > $(UNIT_WARP_BAD)/log.txt 2>&1; then \
	  cat $(UNIT_WARP_BAD)/log.txt; echo "unit-warp-bad: the unit testbench passed a tile cache whose abort keeps the lane pointers"; exit 1; fi
	@grep -q "FAIL case abort_apart" $(UNIT_WARP_BAD)/run/run_2.log || { tail -20 $(UNIT_WARP_BAD)/log.txt; \
	  echo "unit-warp-bad: no failure of case abort_apart"; exit 1; }
	@grep -m1 "FAIL case abort_apart" $(UNIT_WARP_BAD)/run/run_2.log
	@echo "unit-warp-bad: the unit testbench failed the bad tile cache in case abort_apart, as it must"

# the warp path unit testbench with a probe that requires every root clock gate to be open
# from the second edge of each core reset, in both simulators
RESET_GATES_RTL := $(RTL_FILES)
RESET_GATES_LANES := 1 2 3
RESET_GATES_DIR = $(FLOW)/unit_reset_gates
.PHONY: unit-reset-gates
unit-reset-gates:
	@rm -rf $(RESET_GATES_DIR)
	@$(MAKE) --no-print-directory unit-warp UNIT_WARP_LANES="$(RESET_GATES_LANES)" UNIT_WARP_DIR=$(RESET_GATES_DIR) \
	  UNIT_WARP_RTL="$(RESET_GATES_RTL) tests/unit/gdc_reset_gate_probe.sv"; \
	status=$$?; failed=""; \
	for log in $(foreach lanes,$(RESET_GATES_LANES),$(RESET_GATES_DIR)/run_$(lanes).log $(RESET_GATES_DIR)/four_state_$(lanes)/four_state.log); do \
	  if [ -f $$log ] && grep -q '^gdc_reset_gate_probe: PASS' $$log; then \
	    echo "unit-reset-gates: $$log: $$(grep -m1 '^gdc_reset_gate_probe: PASS' $$log)"; \
	  else \
	    grep -s -m5 '^gdc_reset_gate_probe: FAIL' $$log; \
	    echo "unit-reset-gates: no passing probe verdict in $$log"; failed="$$failed $$log"; \
	  fi; \
	done; \
	if [ $$status -ne 0 ] || [ -n "$$failed" ]; then echo "unit-reset-gates: FAIL"; exit 1; fi; \
	echo "unit-reset-gates: every root gate stayed open through every core reset"

# the probe must fail a beat flag delay line whose root gate enable has lost the reset term
RESET_GATES_BAD = $(FLOW)/unit_reset_gates_bad
.PHONY: unit-reset-gates-bad
unit-reset-gates-bad:
	@rm -rf $(RESET_GATES_BAD)
	@mkdir -p $(RESET_GATES_BAD)
	cp -r rtl $(RESET_GATES_BAD)/rtl
	patch -s -p1 -d $(RESET_GATES_BAD) < tests/cases/reset_gate_bad/beat_delay_reset_term.patch
	@if $(MAKE) --no-print-directory unit-reset-gates RESET_GATES_LANES=2 RESET_GATES_DIR=$(RESET_GATES_BAD)/run \
	    RESET_GATES_RTL="$(addprefix $(RESET_GATES_BAD)/,$(RTL_FILES))" > $(RESET_GATES_BAD)/log.txt 2>&1; then \
	  cat $(RESET_GATES_BAD)/log.txt; echo "unit-reset-gates-bad: the probe passed a delay line without the reset term"; exit 1; fi
	@for log in $(RESET_GATES_BAD)/run/run_2.log $(RESET_GATES_BAD)/run/four_state_2/four_state.log; do \
	  grep -m1 'gdc_reset_gate_probe: FAIL .*g_lane\[1\]\.u_beat_delay' $$log \
	    || { tail -20 $(RESET_GATES_BAD)/log.txt; echo "unit-reset-gates-bad: no failure of lane 1's delay line in $$log"; exit 1; }; \
	done
	@echo "unit-reset-gates-bad: the probe failed the bad delay line in both simulators, as it must"

# proof that lane 0 of the pixel walk only takes even pixels at two lanes
WALK_PROOF_DIR = $(FLOW)/unit_walk_proof
.PHONY: unit-walk-proof
unit-walk-proof:
	@rm -rf $(WALK_PROOF_DIR)
	@mkdir -p $(dir $(WALK_PROOF_DIR))
	@echo "unit-walk-proof: proving the lane parity of the pixel walk at two lanes"
	@(cd tests/unit && sby -f -d $(abspath $(WALK_PROOF_DIR)) gdc_walk_parity.sby) > $(WALK_PROOF_DIR).log 2>&1; \
	grep -E 'summary|DONE' $(WALK_PROOF_DIR).log | sed 's/^SBY [0-9:]* //'; \
	grep -q 'DONE (PASS' $(WALK_PROOF_DIR).log && grep -q 'successful proof by k-induction' $(WALK_PROOF_DIR).log \
	  || { echo "unit-walk-proof: FAIL, see $(WALK_PROOF_DIR).log"; exit 1; }
	@echo "unit-walk-proof: proved"

# the same proof at one lane, where lane 0 takes odd pixels too, must fail
WALK_PROOF_BAD = $(FLOW)/unit_walk_proof_bad
.PHONY: unit-walk-proof-bad
unit-walk-proof-bad:
	@rm -rf $(WALK_PROOF_BAD)
	@mkdir -p $(dir $(WALK_PROOF_BAD))
	@if (cd tests/cases/walk_parity_bad && sby -f -d $(abspath $(WALK_PROOF_BAD)) one_lane.sby) > $(WALK_PROOF_BAD).log 2>&1; then \
	  echo "unit-walk-proof-bad: the proof passed at one lane"; exit 1; fi
	@grep -q 'returned FAIL for basecase' $(WALK_PROOF_BAD).log \
	  || { tail -20 $(WALK_PROOF_BAD).log; echo "unit-walk-proof-bad: no counterexample from reset in $(WALK_PROOF_BAD).log"; exit 1; }
	@sed -n '/counterexample trace \[basecase\]/,/counterexample trace \[induction\]/p' $(WALK_PROOF_BAD).log \
	  | grep 'failed assertion' | sed 's/^.*summary: *//'
	@echo "unit-walk-proof-bad: the proof failed at one lane, as it must"

# proof that mutant 25 (round_row_last of the planner kept through a core reset) changes no
# read of the flag from the first core reset on
PLANNER_PROOF_DIR = $(FLOW)/unit_planner_proof
.PHONY: unit-planner-proof
unit-planner-proof:
	@rm -rf $(PLANNER_PROOF_DIR)
	@mkdir -p $(dir $(PLANNER_PROOF_DIR))
	@echo "unit-planner-proof: proving that the planner reads round_row_last only while round_valid is set"
	@(cd tests/unit && sby -f -d $(abspath $(PLANNER_PROOF_DIR)) gdc_planner_reset.sby) > $(PLANNER_PROOF_DIR).log 2>&1; \
	grep -E 'summary|DONE' $(PLANNER_PROOF_DIR).log | sed 's/^SBY [0-9:]* //'; \
	grep -q 'DONE (PASS' $(PLANNER_PROOF_DIR).log && grep -q 'successful proof by k-induction' $(PLANNER_PROOF_DIR).log \
	  || { echo "unit-planner-proof: FAIL, see $(PLANNER_PROOF_DIR).log"; exit 1; }
	@echo "unit-planner-proof: proved, both reads of round_row_last agree with and without its core reset"

# the same proof for a mutant whose round_valid is kept through a core reset too must fail
PLANNER_PROOF_BAD = $(FLOW)/unit_planner_proof_bad
.PHONY: unit-planner-proof-bad
unit-planner-proof-bad:
	@rm -rf $(PLANNER_PROOF_BAD)
	@mkdir -p $(dir $(PLANNER_PROOF_BAD))
	@if (cd tests/cases/planner_proof_bad && sby -f -d $(abspath $(PLANNER_PROOF_BAD)) valid_uncleared.sby) > $(PLANNER_PROOF_BAD).log 2>&1; then \
	  echo "unit-planner-proof-bad: the proof passed with round_valid kept through the reset"; exit 1; fi
	@grep -q 'returned FAIL for basecase' $(PLANNER_PROOF_BAD).log \
	  || { tail -20 $(PLANNER_PROOF_BAD).log; echo "unit-planner-proof-bad: no counterexample from reset in $(PLANNER_PROOF_BAD).log"; exit 1; }
	@sed -n '/counterexample trace \[basecase\]/,/counterexample trace \[induction\]/p' $(PLANNER_PROOF_BAD).log \
	  | grep 'failed assertion' | sed 's/^.*summary: *//'
	@echo "unit-planner-proof-bad: the proof failed with round_valid kept through the reset, as it must"

# the reset check must fail a design whose lane 1 beat flag delay line never closes its root gate
RESET_X_BAD = $(FLOW)/reset_x_bad
.PHONY: reset-x-bad
reset-x-bad:
	@rm -rf $(RESET_X_BAD)
	@mkdir -p $(RESET_X_BAD)
	cp -r rtl $(RESET_X_BAD)/rtl
	patch -s -p1 -d $(RESET_X_BAD) < tests/cases/reset_x_bad/beat_delay_gate_open.patch
	@if python3 scripts/check_reset_x.py --work $(RESET_X_BAD)/run \
	    --replace rtl/gdc_beat_delay.sv=$(RESET_X_BAD)/rtl/gdc_beat_delay.sv \
	    --replace rtl/mythen_gdc.sv=$(RESET_X_BAD)/rtl/mythen_gdc.sv > $(RESET_X_BAD)/log.txt 2>&1; then \
	  cat $(RESET_X_BAD)/log.txt; echo "reset-x-bad: the reset check passed a root gate that never closes"; exit 1; fi
	@grep -m1 'a root clock gate stays open while the block is idle' $(RESET_X_BAD)/log.txt \
	  || { tail -20 $(RESET_X_BAD)/log.txt; echo "reset-x-bad: no failure of the idle gate check"; exit 1; }
	@echo "reset-x-bad: the reset check failed the open delay line gate, as it must"

# gate-level checks of the gated macro clocks, spare cells for metal-only fixes on the routed
# layout before fill, and the sign-off of the layout with them
-include flow/eco_checks.mk
-include flow/spares.mk
-include flow/ports_checks.mk
-include flow/mutant_survivor.mk
-include flow/spares_signoff.mk

# the project's own checks on the final layout
FINAL_DEF := $(FLOW)/final/mythen_gdc.def
FINAL_NETLIST := $(FLOW)/final/mythen_gdc.v
SPEF := $(FLOW)/final/mythen_gdc.spef
FLOORPLAN_DEF := $(FLOW)/floorplan/floorplan.def
CHECKS_DIR := $(FLOW)/checks
-include flow/checks.mk
-include flow/latency.mk
-include flow/spares_checks.mk

# the directed testbench of the port scenarios that the top-level testbench cannot drive
-include tests/directed/directed.mk

# whole sign-off of each layout; SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
signoff-run: $(FLOW)/final/mythen_gdc.gds
	@{ signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW) --out $(FLOW)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(FLOW)/signoff.status; } 2>&1 | tee $(FLOW)/signoff.log
	@exit $$(cat $(FLOW)/signoff.status)

# no control output unknown after reset, in four states, on the RTL
reset-x:
	python3 scripts/check_reset_x.py --work $(FLOW)/reset_x

# From a clean checkout to the layout of release 2.4 with its spare cells, then in three lanes
# side by side: its whole sign-off; the own checks of its layout with their bad inputs; and
# the gate-level and RTL checks, the fabric latency table, pictures, hand-off views and the
# bounding power run. Each lane goes on past a failure.
SIGNOFF_FIRST := spares-final spare-map
# The lanes take these as built, so that no two lanes check the stages' hashes at once.
SIGNOFF_BUILT := $(FLOW)/synth/mythen_gdc.v $(FLOW)/eco/eco.def $(SPARES)/layout/1_place.def $(SPARES)/layout/2_route.def \
	$(SPARES)/final/mythen_gdc.gds $(SPARES)/final/spare_map.txt
SIGNOFF_LANE_A := signoff-run-spares
SIGNOFF_LANE_B := checks-spares checks-bad-inputs check-bad-power-ingress-pair check-spares checks-bad-spares \
	spares-held-wires spares-held-wires-bad directed-bad
SIGNOFF_LANE_C := equivalence-spares reset-x check-macro-clock-spares check-bad-macro-clock-case \
	check-bad-macro-clock-ports-case mutant-survivor-18 mutant-survivor-18-bad fabric-latency fabric-latency-bad \
	doc/layout.png doc/lanes.png doc/spares.png views views-check-bad power-bound
SIGNOFF_LANES := build/signoff_lanes
SIGNOFF_CHECK_CORES ?= 3
signoff:
	@failed=""; \
	for step in $(SIGNOFF_FIRST); do \
	  echo "signoff: make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	rm -rf $(SIGNOFF_LANES); mkdir -p $(SIGNOFF_LANES); \
	lane() { \
	  name=$$1; cores=$$2; shift 2; \
	  for step in "$$@"; do \
	    echo "signoff: make $$step"; \
	    $(MAKE) --no-print-directory NUM_CORES=$$cores $(addprefix -o ,$(SIGNOFF_BUILT)) $$step || echo "signoff: failed: $$step"; \
	  done > $(SIGNOFF_LANES)/$$name.log 2>&1; \
	}; \
	echo "signoff: lanes a ($(SIGNOFF_LANE_A)), b and c (own checks), logs in $(SIGNOFF_LANES)"; \
	lane a $(NUM_CORES) $(SIGNOFF_LANE_A) & lane b $(SIGNOFF_CHECK_CORES) $(SIGNOFF_LANE_B) & \
	lane c $(SIGNOFF_CHECK_CORES) $(SIGNOFF_LANE_C) & wait; \
	cat $(SIGNOFF_LANES)/a.log $(SIGNOFF_LANES)/b.log $(SIGNOFF_LANES)/c.log; \
	failed=$$(sed -n 's/^signoff: failed: //p' $(SIGNOFF_LANES)/*.log | tr '\n' ' '); \
	for log in $(SPARES)/signoff.log; do \
	  echo "signoff: $$log: $$(grep -h '^SIGNOFF ' $$log 2>/dev/null || echo no verdict)"; \
	  grep -q '^SIGNOFF PASS' $$log 2>/dev/null || failed="$$failed verdict($$log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# everything that CI runs, each step going on past a failure of another
TEST_STEPS := bench model-tests directed directed-bad fabric-latency-bad unit-fit unit-warp unit-warp-bad unit-reset-gates unit-reset-gates-bad unit-walk-proof unit-walk-proof-bad unit-planner-proof unit-planner-proof-bad reset-x-bad place equivalence check-equivalence-bad early check-floorplan check-floorplan-bad check-floorplan-bad-die
test:
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(TEST_STEPS); do \
	  echo "test: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "test: $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "test: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(FLOW)/synth $(FLOW)/floorplan $(FLOW)/place $(FLOW)/cts $(FLOW)/grt $(FLOW)/route $(FLOW)/eco $(FLOW)/final \
	  $(FLOW)/equivalence $(FLOW)/signoff $(FLOW)/reset_x $(SPARES)

FORCE:
