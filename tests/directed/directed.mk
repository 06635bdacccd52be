# Directed top-level testbench

# scenario:case:seed of every run
DIRECTED_RUNS := latency:downscale:1 abort_held:short_warps:1 busy_pause:short_warps:1 \
	stream:widest:1 stream:right_edge:1 stream:dropped_warp:1
DIRECTED_RTL = $(RTL_FILES)
DIRECTED_DIR = $(FLOW)/directed
DIRECTED_FOUR_STATE ?= 1
DIRECTED_BENCH := tests/directed/gdc_directed_tb.sv tb/gdc_tb_axi_memory.sv tb/gdc_tb_axi_monitor.sv tb/gdc_tb_port_monitor.sv
DIRECTED_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv
DIRECTED_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: directed
directed:
	@rm -rf $(DIRECTED_DIR)
	@mkdir -p $(DIRECTED_DIR)
	@echo "directed: building with $(words $(DIRECTED_RTL)) RTL files"
	@verilator --binary --timing --assert -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style $(addprefix -D,$(RTL_DEFINES)) \
	  --top-module gdc_directed_tb --Mdir $(DIRECTED_DIR)/obj $(DIRECTED_BENCH) $(DIRECTED_RTL) $(DIRECTED_MODELS) \
	  -v $(DIRECTED_CELLS) > $(DIRECTED_DIR)/build.log 2>&1 || { tail -20 $(DIRECTED_DIR)/build.log; exit 1; }
	@{ $(foreach define,$(RTL_DEFINES),echo "+define+$(define)";) echo "-v $(DIRECTED_CELLS)"; \
	  for file in $(DIRECTED_MODELS) $(DIRECTED_RTL) $(DIRECTED_BENCH); do echo $$file; done; } > $(DIRECTED_DIR)/files.f
	@failed=""; \
	for run in $(DIRECTED_RUNS); do \
	  test=$${run%%:*}; rest=$${run#*:}; case=$${rest%%:*}; seed=$${rest#*:}; \
	  name=$$test.$$case.$$seed; args="+test=$$test +case=$$case +seed=$$seed"; \
	  start=$$(date +%s%N); \
	  $(DIRECTED_DIR)/obj/Vgdc_directed_tb $$args > $(DIRECTED_DIR)/$$name.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(DIRECTED_DIR)/$$name.log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '%Error' $(DIRECTED_DIR)/$$name.log; then \
	    echo "directed: PASS $$name in $$milliseconds ms"; \
	  else \
	    grep -m3 -E '^BENCH FAIL|%Error' $(DIRECTED_DIR)/$$name.log; \
	    echo "directed: FAIL $$name, see $(DIRECTED_DIR)/$$name.log"; failed="$$failed $$name"; \
	  fi; \
	  if [ "$(DIRECTED_FOUR_STATE)" = 1 ]; then \
	    command=$$(echo '$(FOUR_STATE_SIM)' | sed -e 's|{files}|$(DIRECTED_DIR)/files.f|' -e 's|{top}|gdc_directed_tb|'); \
	    start=$$(date +%s%N); \
	    $$command $$args > $(DIRECTED_DIR)/$$name.four_state.log 2>&1; \
	    status=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(DIRECTED_DIR)/$$name.four_state.log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	      echo "directed: PASS $$name in four states in $$milliseconds ms"; \
	    else \
	      grep -m3 '^BENCH FAIL' $(DIRECTED_DIR)/$$name.four_state.log || tail -3 $(DIRECTED_DIR)/$$name.four_state.log; \
	      echo "directed: FAIL $$name in four states, exit $$status, see $(DIRECTED_DIR)/$$name.four_state.log"; \
	      failed="$$failed $$name.four_state"; \
	    fi; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "directed: failed:$$failed"; exit 1; fi; \
	echo "directed: every run passed"

# Copies of the RTL with one fault put back, each of which one run must fail with the given line
DIRECTED_BAD_DIR = $(FLOW)/directed_bad
# directed_bad_one PATCH, RUN, LINE
directed_bad_one = { rm -rf $(DIRECTED_BAD_DIR)/$(1) && mkdir -p $(DIRECTED_BAD_DIR)/$(1) && cp -r rtl $(DIRECTED_BAD_DIR)/$(1)/rtl \
	  && patch -s -p1 -d $(DIRECTED_BAD_DIR)/$(1) < tests/cases/directed_bad/$(1).patch \
	  && ! $(MAKE) --no-print-directory directed DIRECTED_RUNS=$(2) DIRECTED_FOUR_STATE=0 DIRECTED_DIR=$(DIRECTED_BAD_DIR)/$(1)/run \
	    DIRECTED_RTL="$(addprefix $(DIRECTED_BAD_DIR)/$(1)/,$(RTL_FILES))" > $(DIRECTED_BAD_DIR)/$(1)/log.txt 2>&1 \
	  && grep -h -m1 -F '$(3)' $(DIRECTED_BAD_DIR)/$(1)/run/*.log \
	  && echo "directed-bad: $(2) failed the copy with $(1).patch, as it must"; } \
	|| { tail -5 $(DIRECTED_BAD_DIR)/$(1)/log.txt; echo "directed-bad: no failure '$(3)' of $(2) with $(1).patch"; failed="$$failed $(1)"; };

.PHONY: directed-bad
directed-bad:
	@failed=""; \
	$(call directed_bad_one,slot_reuse,latency:downscale:1,beat 64: expected) \
	$(call directed_bad_one,strip_wrap,stream:widest:1,2048 of 2064 beats done) \
	$(call directed_bad_one,top_base_floor,stream:right_edge:1,seen data 00000) \
	$(call directed_bad_one,drop_without_swap,stream:dropped_warp:1,76 of 107 packet words) \
	$(call directed_bad_one,abort_no_error,abort_held:short_warps:1,status_error not set after a fabric reset) \
	$(call directed_bad_one,busy_gap,busy_pause:short_warps:1,status_busy low inside a packet) \
	if [ -n "$$failed" ]; then echo "directed-bad: failed:$$failed"; exit 1; fi; \
	echo "directed-bad: every run failed its bad copy, as it must"
