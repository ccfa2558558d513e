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
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The flow runs through detailed routing and its ECO stage, and the
# equivalence proof reads the final netlist.
.PHONY: equiv-route
equiv-route:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final

# Release 1.2 adds its bench on the patched RTL, the ECO stage with its
# routed check, the equivalence proof of the ECO netlist and the scan shift
# simulation at the new chain lengths.
CI_STEPS := function route-ci check-floorplan early equiv-route scan-sim xcheck \
            eco-bench eco-function eco-route-ci eco-equiv eco-scan-sim eco-xcheck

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
