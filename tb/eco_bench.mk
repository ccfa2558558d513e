# ------------------------------------------------------------------------------
# eco_bench.mk    Testbench runs on the release 1.2 sources
# ------------------------------------------------------------------------------

# The bench reads its vectors from +cases, since the runs start from the
# project's root. The saturation check is bound into rbe for these runs only,
# and a run with strips must show that it ran.
ECO_BENCH_DIR   := $(BUILD)/eco_bench/make
ECO_BENCH_FILES  = $(ECO_RTL_FILES) $(addprefix $(ECO_SRC)/,$(BENCH_MODELS)) \
                   $(ECO_SRC)/tb/rbe_tb.sv $(ECO_SRC)/tb/rbe_sat_check.sv
ECO_BENCH_ARGS   = +cases=$(ECO_SRC)/tests/cases +period_ns=$(BENCH_PERIOD)

# A run passes with BENCH PASS last, no BENCH FAIL and, but for test=scan, a
# line of the saturation check
define eco_bench_verdict
if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
   && { [ $$run = test=scan ] || grep -q "^saturation check: DONE" $$log; }; then \
  passed=$$((passed + 1)); printf '%-24s pass %6.2f s\n' $$run $$(echo "$$(date +%s.%N) - $$start" | bc); \
else \
  failed=$$((failed + 1)); printf '%-24s FAIL\n' $$run; grep -m 3 "BENCH FAIL\|rror" $$log | cut -c1-300; \
fi
endef

$(ECO_BENCH_DIR)/obj/rbe_tb: $(ECO_SRC)/.applied
	mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module rbe_tb -Mdir $(ECO_BENCH_DIR)/obj -o rbe_tb \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/build.log 2>&1 || (tail -30 $(ECO_BENCH_DIR)/build.log; false)

.PHONY: eco-bench
eco-bench: $(ECO_BENCH_DIR)/obj/rbe_tb
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(ECO_BENCH_DIR)/$$run.log; start=$$(date +%s.%N); \
	  $(ECO_BENCH_DIR)/obj/rbe_tb $$(echo +$$run | sed 's/,/ +/g') $(ECO_BENCH_ARGS) > $$log 2>&1; \
	  $(eco_bench_verdict); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: eco-bench-four-state
eco-bench-four-state: $(ECO_SRC)/.applied
	@mkdir -p $(ECO_BENCH_DIR)/four-state
	@printf '%s\n' $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/four-state/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(ECO_BENCH_DIR)/four-state/$$run.log; start=$$(date +%s.%N); \
	  $(FOUR_STATE_SIM) -f $(ECO_BENCH_DIR)/four-state/files.f --top rbe_tb --seed $(FOUR_STATE_SEED) \
	    $$(echo +$$run | sed 's/,/ +/g') $(ECO_BENCH_ARGS) > $$log 2>&1 || echo "exit $$?" >> $$log; \
	  $(eco_bench_verdict); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
