# Reference warp at longer AXI read latencies

# After the listed latencies, further runs split the bracket around the lane rate floor
# until it is LATENCY_RESOLUTION cycles wide.
LATENCY_DIR := build/latency
FABRIC_LATENCIES ?= 80 100 120 140 160 200 240 320
LATENCY_RESOLUTION ?= 1
LATENCY_JOBS ?= 4
LATENCY_DESIGN := design.json
LATENCY_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
LATENCY_FIGURES := --floor 0.8 --locked-rate 0.8768 --locked-samples 1.7536 --resolution $(LATENCY_RESOLUTION) \
	--jobs $(LATENCY_JOBS)
LATENCY_BAD := tests/cases/fabric_latency_bad

.PHONY: fabric-latency fabric-latency-bad

# latency_copy FOLDER, LATENCY, EDIT: a copy of the bench files edited by the sed options
# EDIT, checked against tb/ and prepared for the simulation wrapper
define latency_copy
rm -rf $(1) && mkdir -p $(1)/tb && cp $(LATENCY_BENCH) $(1)/tb/ && \
sed -E -i $(3) $(1)/tb/mythen_gdc_tb.sv && \
python3 scripts/fabric_latency.py prepare --design $(LATENCY_DESIGN) --latency $(2) --work $(1)
endef

fabric-latency: $(LATENCY_DESIGN)
	@rm -rf $(LATENCY_DIR)
	@mkdir -p $(LATENCY_DIR)
	@start=$$(date +%s); \
	round="$(FABRIC_LATENCIES)"; \
	while [ -n "$$round" ]; do \
	  echo "fabric-latency: runs at $$round fabric cycles"; \
	  for latency in $$round; do \
	    $(call latency_copy,$(LATENCY_DIR)/$$latency,$$latency,'s/^(\s+latency_(min|max) = )80;$$/\1'$$latency';/') \
	      || exit 1; \
	  done; \
	  tools/checks/bench_runs.sh $(LATENCY_JOBS) $$(for latency in $$round; do echo $(LATENCY_DIR)/$$latency; done) || exit 1; \
	  round=$$(python3 scripts/fabric_latency.py next $(LATENCY_FIGURES) $(LATENCY_DIR)/[0-9]*) || exit 1; \
	done; \
	python3 scripts/fabric_latency.py table $(LATENCY_FIGURES) --out $(LATENCY_DIR)/table.txt $(LATENCY_DIR)/[0-9]* \
	  || exit 1; \
	echo "fabric-latency: $$(( $$(date +%s) - start )) s"

# A sed that also rewrites the backpressure run's latencies, and a workload log that lost
# its samples_per_cycle figure, kept as text and named as a run's log in the build folder
fabric-latency-bad: $(LATENCY_DESIGN)
	@mkdir -p $(LATENCY_DIR)
	@if $(call latency_copy,$(LATENCY_DIR)/bad_edit,120,-f $(LATENCY_BAD)/broad_edit.sed) > $(LATENCY_DIR)/bad_edit.log 2>&1; then \
	  cat $(LATENCY_DIR)/bad_edit.log; echo "FAIL fabric-latency-bad: a copy with the backpressure latencies changed passed"; exit 1; fi
	@grep -F 'FAIL fabric_latency: ' $(LATENCY_DIR)/bad_edit.log | grep -F "latency_min = 20;" || { cat $(LATENCY_DIR)/bad_edit.log; \
	  echo "FAIL fabric-latency-bad: no FAIL line on the backpressure latency"; exit 1; }
	@rm -rf $(LATENCY_DIR)/no_figure && cp -r $(LATENCY_BAD)/no_figure $(LATENCY_DIR)/no_figure && \
	  mv $(LATENCY_DIR)/no_figure/workload_log.txt $(LATENCY_DIR)/no_figure/workload.log
	@if python3 scripts/fabric_latency.py table $(LATENCY_FIGURES) --out $(LATENCY_DIR)/bad_figure.txt $(LATENCY_DIR)/no_figure \
	    > $(LATENCY_DIR)/bad_figure.log 2>&1; then \
	  cat $(LATENCY_DIR)/bad_figure.log; echo "FAIL fabric-latency-bad: a log with no samples_per_cycle figure passed"; exit 1; fi
	@grep -F 'FAIL fabric_latency: ' $(LATENCY_DIR)/bad_figure.log | grep -F 'no FIGURE samples_per_cycle' || { \
	  cat $(LATENCY_DIR)/bad_figure.log; echo "FAIL fabric-latency-bad: no FAIL line on the missing figure"; exit 1; }
	@echo "PASS fabric-latency-bad: the script failed both bad inputs, as it must"
