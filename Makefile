# ------------------------------------------------------------------------------
# Makefile    Build, test and sign-off of the rbe macro
# ------------------------------------------------------------------------------

BUILD   ?= build
SIGNOFF ?= signoff
CONFIG  := signoff/rbe.toml

.PHONY: all
all: place

include $(sort $(wildcard tools/*.mk))
-include tb/bench.mk
-include flow/flow.mk

# ------------------------------------------------------------------------------
# Sign-off groups
# ------------------------------------------------------------------------------

.PHONY: function
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_STEPS := function place check-floorplan early

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "=== $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
