# ------------------------------------------------------------------------------
# bench.mk    Top-level testbench runs
# ------------------------------------------------------------------------------

BENCH_DIR    := $(BUILD)/tb
BENCH_RTL    := rtl/rbe_pkg.sv $(filter-out rtl/rbe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := sim/fakeram_256x64.v sim/fakeregfile_64x64.v sim/asap7_cells.v
BENCH_FILES  := $(BENCH_RTL) $(BENCH_MODELS) tb/rbe_tb.sv
BENCH_PERIOD ?= 0.666

# One word per run, plusargs joined by commas
BENCH_RUNS := test=workload test=shapes test=paced,seed=3 test=stall,seed=5 \
              test=passthru,seed=7 test=b2b test=corereset,seed=11 \
              test=apbreset,seed=13 test=errors test=arith test=apb test=scan

# ------------------------------------------------------------------------------
# Verilator, two-state
# ------------------------------------------------------------------------------

$(BENCH_DIR)/obj/rbe_tb: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module rbe_tb -Mdir $(BENCH_DIR)/obj -o rbe_tb \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

.PHONY: bench
bench: $(BENCH_DIR)/obj/rbe_tb
	@passed=0; failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/rbe_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); printf '%-24s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-24s FAIL %6.2f s\n' $$run $$seconds; \
	    grep -m 3 "BENCH FAIL\|Error\|error" $$log | cut -c1-300; \
	  fi; \
	  grep -h "^FIGURE" $$log || true; \
	done; \
	printf 'bench runs took %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Internal checks
# ------------------------------------------------------------------------------

# The sign-off bench with the checks that read inside rbe bound into it. A run
# passes with BENCH PASS last, no BENCH FAIL, a line of the saturation check
# but for test=scan, and the summaries of the bank check and the gate check.
# Those summaries come after BENCH PASS, so they are left out of the tail. A
# run without a closed gate cycle still passes here.
INTERNAL_DIR   := $(BUILD)/tb_internal
INTERNAL_FILES := $(BENCH_FILES) tb/rbe_sat_check.sv tb/rbe_bank_check.sv tb/rbe_gate_check.sv
INTERNAL_JOBS  ?= 4

# Runs that must meet at least one conflict of each kind
FETCH_CONFLICT_RUNS    := test=workload test=shapes test=paced,seed=3
RESIDUAL_CONFLICT_RUNS := test=b2b

$(INTERNAL_DIR)/obj/rbe_tb: $(INTERNAL_FILES)
	mkdir -p $(INTERNAL_DIR)
	verilator --binary --timing -j $(INTERNAL_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module rbe_tb -Mdir $(INTERNAL_DIR)/obj -o rbe_tb \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(INTERNAL_FILES) > $(INTERNAL_DIR)/build.log 2>&1 || (tail -30 $(INTERNAL_DIR)/build.log; false)

.PHONY: bench-internal
bench-internal: $(INTERNAL_DIR)/obj/rbe_tb
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(INTERNAL_DIR)/$$run.log; start=$$(date +%s.%N); \
	  $(INTERNAL_DIR)/obj/rbe_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  summary=$$(grep "^bank check: [0-9]* conflict cycles (line buffer [0-9]*, residual [0-9]*)" $$log); \
	  fetch=$$(echo "$$summary" | sed -n 's/.*line buffer \([0-9]*\),.*/\1/p'); \
	  residual=$$(echo "$$summary" | sed -n 's/.*residual \([0-9]*\)).*/\1/p'); \
	  case " $(FETCH_CONFLICT_RUNS) " in *" $$run "*) fetch_least=1 ;; *) fetch_least=0 ;; esac; \
	  case " $(RESIDUAL_CONFLICT_RUNS) " in *" $$run "*) residual_least=1 ;; *) residual_least=0 ;; esac; \
	  gate=$$(grep "^gate check: [0-9]* closed cycles checked, [0-9]* open, [0-9]* in mode shift$$" $$log); \
	  if [ "$$(grep -v '^- \|^bank check: \|^gate check: ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
	     && { [ $$run = test=scan ] || grep -q "^saturation check: DONE" $$log; } \
	     && [ "$$(echo "$$summary" | wc -l)" -eq 1 ] && [ -n "$$fetch" ] && [ -n "$$residual" ] \
	     && [ $$fetch -ge $$fetch_least ] && [ $$residual -ge $$residual_least ] \
	     && [ -n "$$gate" ] && [ "$$(echo "$$gate" | wc -l)" -eq 1 ]; then \
	    passed=$$((passed + 1)); printf '%-24s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-24s FAIL %6.2f s\n' $$run $$seconds; \
	    grep -m 3 "BENCH FAIL\|rror" $$log | cut -c1-300; \
	  fi; \
	  echo "$${summary:-no bank check summary}"; \
	  echo "$${gate:-no gate check summary}"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Idle bench
# ------------------------------------------------------------------------------

# The idle bench with every internal check bound. A run passes with BENCH
# PASS last, no BENCH FAIL, every case passed, one bank check summary and one
# gate check summary with at least one closed cycle checked.
IDLE_DIR   := $(BUILD)/tb_idle
IDLE_FILES := $(BENCH_RTL) $(BENCH_MODELS) tb/rbe_idle_tb.sv tb/rbe_sat_check.sv \
              tb/rbe_bank_check.sv tb/rbe_gate_check.sv
IDLE_RUNS  := test=start test=load test=scales test=passthru test=config test=corereset \
              test=apbreset test=statusreset,seed=17 test=scalewrite

$(IDLE_DIR)/obj/rbe_idle_tb: $(IDLE_FILES)
	mkdir -p $(IDLE_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+RBE_INTERNAL \
	  --timescale 1ns/1ps --top-module rbe_idle_tb -Mdir $(IDLE_DIR)/obj -o rbe_idle_tb \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(IDLE_FILES) > $(IDLE_DIR)/build.log 2>&1 || (tail -30 $(IDLE_DIR)/build.log; false)

.PHONY: bench-idle
bench-idle: $(IDLE_DIR)/obj/rbe_idle_tb
	@passed=0; failed=0; \
	for run in $(IDLE_RUNS); do \
	  log=$(IDLE_DIR)/$$run.log; start=$$(date +%s.%N); \
	  $(IDLE_DIR)/obj/rbe_idle_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  bank=$$(grep "^bank check: [0-9]* conflict cycles" $$log); \
	  gate=$$(grep "^gate check: [0-9]* closed cycles checked, [0-9]* open, [0-9]* in mode shift$$" $$log); \
	  closed=$$(echo "$$gate" | sed -n 's/^gate check: \([0-9]*\) closed.*/\1/p'); \
	  if [ "$$(grep -v '^- \|^bank check: \|^gate check: ' $$log | tail -1)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL\|^CASE .* FAIL" $$log && grep -q "^CASE .* PASS" $$log \
	     && [ "$$(echo "$$bank" | wc -l)" -eq 1 ] && [ -n "$$bank" ] \
	     && [ "$$(echo "$$gate" | wc -l)" -eq 1 ] && [ -n "$$closed" ] && [ $$closed -gt 0 ]; then \
	    passed=$$((passed + 1)); printf '%-24s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-24s FAIL %6.2f s\n' $$run $$seconds; \
	    grep -m 3 "BENCH FAIL\|rror" $$log | cut -c1-300; \
	  fi; \
	  grep -h "^CASE " $$log | cut -c1-300; \
	  echo "$${gate:-no gate check summary}"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The same runs at the ports alone, as a netlist would be run
IDLE_PORTS_DIR := $(BUILD)/tb_idle_ports

$(IDLE_PORTS_DIR)/obj/rbe_idle_tb: $(BENCH_RTL) $(BENCH_MODELS) tb/rbe_idle_tb.sv
	mkdir -p $(IDLE_PORTS_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module rbe_idle_tb -Mdir $(IDLE_PORTS_DIR)/obj -o rbe_idle_tb \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $^ > $(IDLE_PORTS_DIR)/build.log 2>&1 || (tail -30 $(IDLE_PORTS_DIR)/build.log; false)

.PHONY: bench-idle-ports
bench-idle-ports: $(IDLE_PORTS_DIR)/obj/rbe_idle_tb
	@passed=0; failed=0; \
	for run in $(IDLE_RUNS); do \
	  log=$(IDLE_PORTS_DIR)/$$run.log; \
	  $(IDLE_PORTS_DIR)/obj/rbe_idle_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL\|^CASE .* FAIL" $$log && grep -q "^CASE .* PASS" $$log; then \
	    passed=$$((passed + 1)); echo "$$run pass"; \
	  else \
	    failed=$$((failed + 1)); echo "$$run FAIL"; grep -m 3 "BENCH FAIL\|rror" $$log | cut -c1-300; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Four-state runs
# ------------------------------------------------------------------------------

.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(BENCH_DIR)/four-state
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/four-state/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/four-state/$$run.log; \
	  $(FOUR_STATE_SIM) -f $(BENCH_DIR)/four-state/files.f --top rbe_tb --seed $(FOUR_STATE_SEED) \
	    $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "$$run pass"; \
	  else \
	    failed=$$((failed + 1)); echo "$$run FAIL"; grep -m 3 "BENCH FAIL\|rror" $$log | cut -c1-300; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
