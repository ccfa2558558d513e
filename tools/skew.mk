# ------------------------------------------------------------------------------
# skew.mk    APB reset cut on a netlist with skewed D pins
# ------------------------------------------------------------------------------

SKEW_DIR       := $(BUILD)/skew
SKEW_RTL_DIR   ?= rtl
SKEW_UNIT      := rbe_pkg.sv rbe_sync.sv rbe_flag_sync.sv rbe_apb.sv
SKEW_RTL        = $(addprefix $(SKEW_RTL_DIR)/,$(SKEW_UNIT))
SKEW_BENCH_RTL  = $(SKEW_RTL_DIR)/rbe_pkg.sv $(SKEW_RTL_DIR)/rbe_reset_sync.sv
SKEW_SDC       := tb/skew/apb_skew.sdc
SKEW_FILES     := tools/skew_synth.tcl tb/skew/skew_netlist.py tb/skew/skew_delay.v tb/skew/apb_skew_tb.sv
SKEW_SEEDS     ?= 1 2 3 4
SKEW_MAX_PS    ?= 150
SKEW_CUT_FIRST ?= 0
SKEW_CUT_LAST  ?= 300
SKEW_CUT_STEP  ?= 5
SKEW_THREADS   ?= 4
SKEW_TIMEOUT   ?= 120

# Two trials per cut offset, one for START and one for CHAIN
SKEW_TRIALS = $(shell echo $$(( 2 * (($(SKEW_CUT_LAST) - $(SKEW_CUT_FIRST)) / $(SKEW_CUT_STEP) + 1) )))

# The unit is synthesized again on every call, because SKEW_RTL_DIR can name
# another tree whose files are older than the netlist.
.PHONY: bench-skew
bench-skew: $(SKEW_RTL) $(SKEW_BENCH_RTL) $(SKEW_SDC) $(SKEW_FILES) $(DFT_MODELS)
	@rm -rf $(SKEW_DIR) && mkdir -p $(SKEW_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) SKEW_THREADS=$(SKEW_THREADS) \
	    $(SYNTH_TOOL) tools/skew_synth.tcl $(SKEW_DIR)/rbe_apb.v $(SKEW_SDC) $(SKEW_RTL) > $(SKEW_DIR)/synth.log 2>&1 \
	    && test -s $(SKEW_DIR)/rbe_apb.v || { tail -20 $(SKEW_DIR)/synth.log; echo "bench-skew: synthesis of $(SKEW_RTL_DIR) failed"; exit 1; }
	@registers=$$(sed -n 's/.*FLOW-040\] [0-9]* cells, \([0-9]*\) of them registers.*/\1/p' $(SKEW_DIR)/synth.log); \
	passed=0; failed=0; \
	for seed in $(SKEW_SEEDS); do \
	  run=$(SKEW_DIR)/seed_$$seed; mkdir -p $$run; start=$$(date +%s.%N); \
	  python3 tb/skew/skew_netlist.py --netlist $(SKEW_DIR)/rbe_apb.v --out $$run/rbe_apb_skew.v \
	      --table $$run/delays.tsv --seed $$seed --max-ps $(SKEW_MAX_PS) --flops "$$registers" > $$run/netlist.log 2>&1; status=$$?; \
	  { cat $(DFT_MODELS) && realpath $(SKEW_BENCH_RTL) tb/skew/skew_delay.v $$run/rbe_apb_skew.v tb/skew/apb_skew_tb.sv; } > $$run/files.f; \
	  if [ $$status -eq 0 ]; then \
	    ( cd $$run && timeout $(SKEW_TIMEOUT) $(FOUR_STATE_SIM) -nospecify -f files.f --top apb_skew_tb --seed $(FOUR_STATE_SEED) \
	        +cut_first_ps=$(SKEW_CUT_FIRST) +cut_last_ps=$(SKEW_CUT_LAST) +cut_step_ps=$(SKEW_CUT_STEP) ) > $$run/sim.log 2>&1; status=$$?; \
	  fi; \
	  summary=$$(grep -h "^skew: [0-9]* trials, [0-9]* failing" $$run/sim.log 2>/dev/null | tail -1); \
	  trials=$$(echo "$$summary" | sed -n 's/^skew: \([0-9]*\) trials.*/\1/p'); \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$run/sim.log)" = "SKEW PASS" ] && ! grep -q "SKEW FAIL" $$run/sim.log \
	     && [ "$$trials" = "$(SKEW_TRIALS)" ]; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  printf 'seed %-4s %s %6.1f s  %s\n' $$seed $$verdict $$seconds "$$(sed -n 's/^skew_netlist: seed [0-9]*, //p' $$run/netlist.log)"; \
	  printf '          %s\n' "$${summary#skew: }"; \
	  [ $$verdict = pass ] || { echo "          exit status $$status, $${trials:-no} trials of $(SKEW_TRIALS)"; \
	    { grep -v "^skew_netlist: seed" $$run/netlist.log; grep -h "rror" $$run/sim.log | head -4; \
	      grep -h -m 4 "FAULT START" $$run/sim.log; grep -h -m 4 "FAULT CHAIN" $$run/sim.log; } | cut -c1-200; }; \
	done; \
	echo "bench-skew: $$passed passed, $$failed failed of seeds $(SKEW_SEEDS), RTL $(SKEW_RTL_DIR), D delays 0 to $(SKEW_MAX_PS) ps"; \
	test $$failed -eq 0 && test $$passed -gt 0
