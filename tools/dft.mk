# ------------------------------------------------------------------------------
# dft.mk    Scan shift simulation and four-state reset check
# ------------------------------------------------------------------------------

DFT_DIR      := $(BUILD)/dft
DFT_MODELS   := $(DFT_DIR)/cells/models.f
DFT_MACROS   := sim/fakeram_256x64.v sim/fakeregfile_64x64.v
DFT_TIMEOUT  ?= 600
DFT_THREADS  ?= 4

# Gate-level runs start from X with the kit's cell models, untimed
DFT_SIM = timeout $(DFT_TIMEOUT) $(FOUR_STATE_SIM) -nospecify

$(DFT_MODELS): tb/scan/kit_models.py
	python3 tb/scan/kit_models.py --platform $(PLATFORM_DIR) --out $(@D)

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

SCAN_STAGE   ?= 7_place
SCAN_ODB     ?= $(BUILD)/rbe/$(SCAN_STAGE).odb
SCAN_ORDER   ?= $(BUILD)/rbe/scan_chains.tsv
SCAN_DIR     := $(DFT_DIR)/scan
SCAN_NETLIST ?= $(SCAN_DIR)/rbe_$(SCAN_STAGE).v
SCAN_DELAYS  := 3.5 5.0

$(SCAN_DIR)/rbe_$(SCAN_STAGE).v: $(SCAN_ODB) tb/scan/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(LAYOUT_TOOL) -threads $(DFT_THREADS) -no_splash -exit \
	    tb/scan/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/write_netlist.log; rm -f $@; exit 1; }

.PHONY: scan-sim
scan-sim: $(SCAN_NETLIST) $(SCAN_ORDER) $(DFT_MODELS)
	@rm -rf $(SCAN_DIR)/run && mkdir -p $(SCAN_DIR)/run
	python3 tb/scan/scan_gen.py --chains $(SCAN_ORDER) --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/run
	@{ cat $(DFT_MODELS) && realpath $(DFT_MACROS) $(SCAN_NETLIST) tb/scan/scan_tb.sv; } > $(SCAN_DIR)/run/files.f
	@passed=0; failed=0; \
	for in_delay in $(SCAN_DELAYS); do for out_delay in $(SCAN_DELAYS); do \
	  log=$(SCAN_DIR)/run/in_$${in_delay}_out_$${out_delay}.log; start=$$(date +%s.%N); \
	  ( cd $(SCAN_DIR)/run && $(DFT_SIM) +incdir+. -f files.f --top scan_tb --seed $(FOUR_STATE_SEED) \
	      +in_delay_ns=$$in_delay +out_delay_ns=$$out_delay ) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "SCAN PASS" ] && ! grep -q "SCAN FAIL" $$log; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf 'scan_in %s ns, scan_out %s ns  %s %6.1f s  %s\n' $$in_delay $$out_delay $$verdict $$seconds \
	    "$$(grep -h '^scan:' $$log | cut -c7-)"; \
	  [ $$verdict = pass ] || { echo "exit status $$status"; grep -m 5 "FAIL\|rror" $$log | cut -c1-200; }; \
	done; done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

XCHECK_DIR      := $(DFT_DIR)/xcheck
XCHECK_RESET_NS ?= 100
XCHECK_DATA     := tb/xcheck/data_registers.txt
XCHECK_BENCH    ?= tb/xcheck/xcheck_tb.sv

# Synthesized and placed netlists
XCHECK_NETLISTS ?= synth:$(BUILD)/rbe/synth/rbe.v place:$(SCAN_NETLIST)

.PHONY: xcheck
xcheck: $(foreach entry,$(XCHECK_NETLISTS),$(word 2,$(subst :, ,$(entry)))) $(DFT_MODELS)
	@passed=0; failed=0; \
	for entry in $(XCHECK_NETLISTS); do \
	  label=$${entry%%:*}; netlist=$${entry#*:}; run=$(XCHECK_DIR)/$$label; \
	  rm -rf $$run && mkdir -p $$run; start=$$(date +%s.%N); \
	  python3 tb/xcheck/xcheck.py probes --netlist $$netlist --out $$run > $$run/probes.log 2>&1; status=$$?; \
	  { cat $(DFT_MODELS) && realpath $(DFT_MACROS) $$netlist $(XCHECK_BENCH); } > $$run/files.f; \
	  if [ $$status -eq 0 ]; then \
	    ( cd $$run && $(DFT_SIM) +incdir+. -f files.f --top xcheck_tb --seed $(FOUR_STATE_SEED) \
	        +reset_ns=$(XCHECK_RESET_NS) ) > $$run/sim.log 2>&1; status=$$?; \
	  fi; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $$run/sim.log)" != "XCHECK PASS" ] || grep -q "XCHECK FAIL" $$run/sim.log; then \
	    status=1; \
	  fi; \
	  if [ -f $$run/xcheck_states.txt ]; then \
	    python3 tb/xcheck/xcheck.py report --probes $$run/xcheck_probes.txt --states $$run/xcheck_states.txt \
	      --data-registers $(XCHECK_DATA) --label "$$label $$netlist" --out $$run/report.txt > $$run/report.log 2>&1 \
	      || status=1; \
	  else \
	    status=1; \
	  fi; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); verdict=pass; else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  printf '%-6s %s %6.1f s  %s\n' $$label $$verdict $$seconds "$$(grep -h '^xcheck: [0-9]* output' $$run/sim.log | cut -c9-)"; \
	  [ -f $$run/report.txt ] && sed -n '2,3p' $$run/report.txt; \
	  [ $$verdict = pass ] || grep -h -m 8 "unknown in\|read of\|rror" $$run/sim.log 2>/dev/null | cut -c1-200; \
	  [ $$verdict = pass ] || grep -h "CONTROL\|xcheck:" $$run/probes.log $$run/report.log 2>/dev/null | tail -12; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
