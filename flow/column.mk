# ------------------------------------------------------------------------------
# column.mk    Chain timing between two abutted instances
# ------------------------------------------------------------------------------

COLUMN_SKEW_PS ?= $(CLOCK_SKEW_LIMIT_PS)
COLUMN_THREADS ?= 4
COLUMN_DIR     := $(RBE_DIR)/reports/column
COLUMN_REPORT  := $(RBE_DIR)/reports/column_timing.txt

# Setup on the SS model and hold on the FF model, one session each. The views
# are read as they stand and are never rebuilt from here, so a missing model
# fails the target.
.PHONY: column-timing
column-timing:
	@mkdir -p $(COLUMN_DIR)
	@status=0; rm -f $(COLUMN_REPORT); \
	for run in setup:SS hold:FF; do \
	  check=$${run%:*}; corner=$${run#*:}; model=$(VIEW_DIR)/rbe_$$corner.lib; \
	  if [ ! -f $$model ]; then \
	    echo "column-timing: $$check FAIL, $$model missing" | tee -a $(COLUMN_REPORT); status=1; continue; \
	  fi; \
	  mkdir -p $(COLUMN_DIR)/$$check; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) COLUMN_CORNER=$$corner COLUMN_MODEL=$$model COLUMN_CHECK=$$check \
	      COLUMN_SKEW_PS=$(COLUMN_SKEW_PS) COLUMN_DIR=$(COLUMN_DIR)/$$check \
	      $(STA_TOOL) -no_splash -threads $(COLUMN_THREADS) -exit scripts/column_timing.tcl \
	      > $(COLUMN_DIR)/$$check.log 2>&1 || status=1; \
	  cat $(COLUMN_DIR)/$$check.log >> $(COLUMN_REPORT); echo >> $(COLUMN_REPORT); \
	  grep "^column-timing: \(worst\|[0-9]* crossings\|$$check \)" $(COLUMN_DIR)/$$check.log; \
	  if ! grep -q "^column-timing: $$check PASS$$" $(COLUMN_DIR)/$$check.log; then \
	    status=1; \
	    grep -q "^column-timing: $$check FAIL$$" $(COLUMN_DIR)/$$check.log \
	      || echo "column-timing: $$check FAIL, no verdict in $(COLUMN_DIR)/$$check.log" | tee -a $(COLUMN_REPORT); \
	  fi; \
	done; \
	echo "column-timing: report in $(COLUMN_REPORT)"; \
	test $$status -eq 0
