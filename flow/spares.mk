# Spare cells for metal-only fixes, placed on the flow's routed layout before fill. The stages
# place the clusters, route their tie nets while every wire of the start is held, and finish
# the layout as the flow's own final stage does.

SPARES := build/spares

# spare plan
# The pitch is 74 rows (370 sites), which keeps every standard cell within about 15 um of a
# cluster. A square whose rows cover less than the share below is left to its neighbours.
export SPARE_ECO_PITCH = 19.98
export SPARE_ECO_MIN_ROW_SHARE = 0.15
export SPARE_ECO_GATE_EVERY = 2
# A spare keeps this far from wires of the start on M1 and M2, so that none of its own M2
# shapes or pins meets fixed metal when the tie nets are routed.
export SPARE_ECO_WIRE_CLEARANCE = 0.05
SPARE_ECO_PLACE_PASSES := 8
SPARES_SETTINGS := $(ROUTE_SETTINGS)|SPARE_ECO_[A-Z_]*

.PHONY: spares-place spares-route spares-final spare-map spares-held-wires spares-held-wires-bad

# The clusters, legalized alone, and a held route of their tie nets to prove that the router
# reaches every spare pin. A cell whose pin the router finds shut in by held wires, or whose
# own shapes or tie net it finds against a held wire, is kept off that place in the next
# pass. A tie net against a held wire is put down to the cluster's cells that stand under
# held wires.
SPARES_PLACE_INPUTS := $(FLOW)/eco/eco.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/markers.tcl \
	flow/gate_eco/common.tcl flow/spare_eco/common.tcl flow/spare_eco/place.tcl flow/spare_eco/hold_route.tcl $(FUNC_SDC)
$(SPARES)/layout/place.sha: FORCE $(FLOW)/eco/eco.def
	$(call refresh_hash,$@,$(SPARES_PLACE_INPUTS),$(SPARES_SETTINGS))

$(SPARES)/layout/1_place.def: $(SPARES)/layout/place.sha
	@echo "spares place: from $(FLOW)/eco/eco.odb"
	@rm -rf $(SPARES)/layout/shut_in.txt $(SPARES)/layout/probe
	@for pass in $$(seq 1 $(SPARE_ECO_PLACE_PASSES)); do \
	  LOAD_DB=$(FLOW)/eco/eco.odb RESULTS_DIR=$(SPARES)/layout SPARE_ECO_AVOID=$(SPARES)/layout/shut_in.txt \
	    $(LAYOUT) flow/spare_eco/place.tcl > $(SPARES)/layout/place_log.txt 2>&1 || { tail -20 $(SPARES)/layout/place_log.txt; exit 1; }; \
	  HOLD_ROUTE_DEF=$(SPARES)/layout/1_place.def RESULTS_DIR=$(SPARES)/layout/probe \
	    $(LAYOUT) flow/spare_eco/hold_route.tcl > $(SPARES)/layout/probe_log.txt 2>&1; \
	  status=$$?; \
	  shut=$$( { grep -E 'DRT-0073|DRT-0074|DRT-9911' $(SPARES)/layout/probe_log.txt | grep -oE 'spare_c[0-9]+_[a-z0-9_]+/' | tr -d /; \
	    grep -soE 'inst:spare_c[0-9]+_[a-z0-9_]+' $(SPARES)/layout/probe/drc.rpt | sed 's/^inst://'; \
	    for cluster in $$(grep -soE 'net:spare_c[0-9]+_tie_lo' $(SPARES)/layout/probe/drc.rpt | sed 's/^net:spare_\(c[0-9]*\)_tie_lo/\1/' | sort -u); do \
	      sed -n 's/^spare_eco: [0-9]* cells under held wires.*: //p' $(SPARES)/layout/place_log.txt | tr ' ' '\n' | grep "^spare_$${cluster}_"; \
	    done; } | sort -u); \
	  echo "spares place: pass $$pass, $$(echo $$shut | wc -w) spares with pins shut in $$shut"; \
	  if [ -z "$$shut" ]; then \
	    if [ $$status -ne 0 ]; then tail -20 $(SPARES)/layout/probe_log.txt; exit 1; fi; \
	    break; \
	  fi; \
	  if [ $$pass -eq $(SPARE_ECO_PLACE_PASSES) ]; then echo "spares place: pins still shut in after $$pass passes"; exit 1; fi; \
	  for name in $$shut; do awk -v name=$$name '$$1 == "-" && $$2 == name {print $$2, $$7, $$8; exit}' $@ >> $(SPARES)/layout/shut_in.txt; done; \
	done
	$(call check_log,$(SPARES)/layout/place_log.txt)
	@grep '^spare_eco' $(SPARES)/layout/place_log.txt
	@sed -n 2,4p $(SPARES)/layout/reports/plan.rpt

spares-place: $(SPARES)/layout/1_place.def

# The tie nets routed in a session of their own, in which every other net is special and
# its wires fixed, and their wiring written into the placed database; then dont_touch.
SPARES_ROUTE_INPUTS := $(SPARES)/layout/1_place.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/markers.tcl \
	flow/gate_eco/common.tcl flow/spare_eco/common.tcl flow/spare_eco/hold_route.tcl flow/spare_eco/route.tcl $(FUNC_SDC)
$(SPARES)/layout/route.sha: FORCE $(SPARES)/layout/1_place.def
	$(call refresh_hash,$@,$(SPARES_ROUTE_INPUTS),$(SPARES_SETTINGS))

$(SPARES)/layout/2_route.def: $(SPARES)/layout/route.sha
	@echo "spares route: tie nets of $(SPARES)/layout/1_place.def, every other wire held"
	@rm -rf $(SPARES)/layout/hold
	HOLD_ROUTE_DEF=$(SPARES)/layout/1_place.def RESULTS_DIR=$(SPARES)/layout/hold \
	  $(LAYOUT) flow/spare_eco/hold_route.tcl > $(SPARES)/layout/hold_log.txt 2>&1 || (tail -20 $(SPARES)/layout/hold_log.txt; exit 1)
	$(call check_log,$(SPARES)/layout/hold_log.txt)
	@grep '^hold_route' $(SPARES)/layout/hold_log.txt
	LOAD_DB=$(SPARES)/layout/1_place.odb HOLD_ROUTED_DEF=$(SPARES)/layout/hold/routed.def RESULTS_DIR=$(SPARES)/layout \
	  $(LAYOUT) flow/spare_eco/route.tcl > $(SPARES)/layout/route_log.txt 2>&1 || (tail -20 $(SPARES)/layout/route_log.txt; exit 1)
	$(call check_log,$(SPARES)/layout/route_log.txt)
	@grep '^spare_eco' $(SPARES)/layout/route_log.txt

spares-route: $(SPARES)/layout/2_route.def

# every wire of the start, special nets included, byte for byte against the routed layout, and the
# tie nets' wiring against the held route's
spares-held-wires: $(SPARES)/layout/2_route.def
	python3 scripts/compare_held_wires.py --start $(FLOW)/eco/eco.def --routed $(SPARES)/layout/2_route.def \
	  --held-route $(SPARES)/layout/hold/routed.def

# the comparison on excerpts of the two DEFs in which one start net's wire has moved one track
HELD_WIRES_BAD := tests/cases/spares_held_wires_bad
HELD_WIRES_BAD_LINE := compare_held_wires: NETS u_coord_gen._0001_: line 2 of the entry
spares-held-wires-bad:
	@mkdir -p $(SPARES)
	@if python3 scripts/compare_held_wires.py --start $(HELD_WIRES_BAD)/start.def --routed $(HELD_WIRES_BAD)/routed.def \
	    > $(SPARES)/held_wires_bad.log 2>&1; then \
	  cat $(SPARES)/held_wires_bad.log; echo "spares-held-wires-bad: the comparison passed a moved wire"; exit 1; fi
	@grep -F "$(HELD_WIRES_BAD_LINE)" $(SPARES)/held_wires_bad.log || { cat $(SPARES)/held_wires_bad.log; \
	  echo "spares-held-wires-bad: no line '$(HELD_WIRES_BAD_LINE)'"; exit 1; }
	@echo "spares-held-wires-bad: the comparison failed the moved wire, as it must"

# fill, final views, extraction and the merged GDS, as the flow's final stage makes them
SPARES_FINAL_INPUTS := $(SPARES)/layout/2_route.def flow/load.tcl flow/flow_constraints.tcl flow/layers.tcl flow/final.tcl flow/checks.tcl \
	flow/report_timing.tcl flow/report_shift.tcl flow/markers.tcl flow/gds.py $(FUNC_SDC) $(SHIFT_SDC)
$(SPARES)/final/inputs.sha: FORCE $(SPARES)/layout/2_route.def
	$(call refresh_hash,$@,$(SPARES_FINAL_INPUTS),$(SPARES_SETTINGS))

$(SPARES)/final/mythen_gdc.gds: $(SPARES)/final/inputs.sha
	@echo "spares final: from $(SPARES)/layout/2_route.odb"
	LOAD_DB=$(SPARES)/layout/2_route.odb RESULTS_DIR=$(SPARES)/final \
	  $(LAYOUT) flow/final.tcl > $(SPARES)/final/log.txt 2>&1 || (tail -20 $(SPARES)/final/log.txt; exit 1)
	$(call check_log,$(SPARES)/final/log.txt)
	@grep -E '^(check|final)' $(SPARES)/final/log.txt
	@cat $(SPARES)/final/reports/summary.rpt
	LOAD_DB=$(SPARES)/final/mythen_gdc.odb RESULTS_DIR=$(SPARES)/final \
	  $(LAYOUT) flow/report_shift.tcl > $(SPARES)/final/shift_log.txt 2>&1 || (tail -20 $(SPARES)/final/shift_log.txt; exit 1)
	$(call check_log,$(SPARES)/final/shift_log.txt)
	@cat $(SPARES)/final/reports/shift.rpt
	GDS_DEF=$(abspath $(SPARES)/final/mythen_gdc.def) GDS_OUTPUT=$(abspath $@) GDS_ALLOW_EMPTY='fake.*' \
	  klayout -zz -r flow/gds.py > $(SPARES)/final/gds.log 2>&1 || (tail -20 $(SPARES)/final/gds.log; exit 1)
	@tail -1 $(SPARES)/final/gds.log

spares-final: $(SPARES)/final/mythen_gdc.gds

# the spare map of the final layout: clusters, their places and cells, and the largest
# distance from a standard cell to a cluster
$(SPARES)/final/spare_map.txt: $(SPARES)/final/mythen_gdc.gds scripts/spare_map.py
	python3 scripts/spare_map.py --def $(SPARES)/final/mythen_gdc.def --pitch $(SPARE_ECO_PITCH) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '/^counts/,$$p' $@

spare-map: $(SPARES)/final/spare_map.txt
