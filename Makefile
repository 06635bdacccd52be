# Mythen-GDC build

include flow/config.mk
include tools/tools.mk

FLOW := build/flow
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIGNOFF_CONFIG := signoff/mythen_gdc.toml

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place picture equivalence early check-floorplan check-floorplan-bad bench test clean FORCE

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
SYNTH_SETTINGS := DESIGN_NAME|SYNTH_VT
FLOORPLAN_SETTINGS := $(SYNTH_SETTINGS)|CORE_UTILIZATION|OUTLINE_ASPECT|CORE_MARGIN|MACRO_[A-Z_]*|TAP_DISTANCE|BUMP_PITCH|M[A-Z]*_ROUTING_LAYER
PLACE_SETTINGS := $(FLOORPLAN_SETTINGS)|SCAN_CHAINS|PLACE_[A-Z_]*|REPAIR_SLVT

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
	@grep -E '^(outline|cells|check|scan)' $(FLOW)/floorplan/log.txt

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

# layout picture
$(FLOW)/place/place.png: $(FLOW)/place/place.def flow/picture.py
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) klayout -zz -r flow/picture.py > $(FLOW)/place/picture.log 2>&1

picture: $(FLOW)/place/place.png

# equivalence of the placed netlist with the RTL
equivalence: $(FLOW)/place/place.def
	$(EQUIVALENCE) $(FLOW)/equivalence $(FLOW)/synth/hints $(FLOW)/place/place.v $(RTL_FILES)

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

# testbench through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(NUM_CORES) --out $(FLOW)/signoff_bench

# everything that CI runs, each step going on past a failure of another
TEST_STEPS := bench place equivalence early check-floorplan check-floorplan-bad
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
	rm -rf $(FLOW)/synth $(FLOW)/floorplan $(FLOW)/place $(FLOW)/equivalence

FORCE:
