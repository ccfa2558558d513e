# ------------------------------------------------------------------------------
# views_compare.mk    Hand-off views against a reference release
# ------------------------------------------------------------------------------

# The chip holds the abstract of release 1.2, which every later release must
# equal. Arcs and chain lengths against another release are information, and
# CHAINS_REFERENCE has no default.
VIEWS_REFERENCE  ?= views/release_1.2
VIEWS_REVISED    ?= $(VIEW_DIR)
CHAINS_REFERENCE ?=
CHAINS_REVISED   ?= $(RBE_DIR)/scan_chains.tsv
COMPARE_DIR      ?= $(RBE_DIR)/views_compare
VIEWS_COMPARE    := abstract arcs scan-lengths

# Pins whose arcs may differ from the reference or be new, such as an input
# that the reference release left unread. Each must differ, or the listing
# is taken as stale and the comparison fails.
COMPARE_ARCS_NEW_PINS ?=

# ------------------------------------------------------------------------------
# Scan chain lengths for the hand-over
# ------------------------------------------------------------------------------

$(VIEW_DIR)/rbe_scan_lengths.csv: $(RBE_DIR)/scan_chains.tsv scripts/scan_lengths.py
	@mkdir -p $(@D)
	python3 scripts/scan_lengths.py $< --out $@ || { rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Single comparisons
# ------------------------------------------------------------------------------

.PHONY: compare-abstract compare-arcs compare-scan-lengths views-compare

compare-abstract:
	@test -n "$(VIEWS_REFERENCE)" || { echo "compare-abstract: VIEWS_REFERENCE is not set"; exit 1; }
	python3 scripts/compare_abstract.py $(VIEWS_REFERENCE)/rbe.lef $(VIEWS_REVISED)/rbe.lef

compare-arcs:
	@test -n "$(VIEWS_REFERENCE)" || { echo "compare-arcs: VIEWS_REFERENCE is not set"; exit 1; }
	python3 scripts/compare_arcs.py --corners '$(VIEW_CORNERS)' $(foreach pin,$(COMPARE_ARCS_NEW_PINS),--new-pin '$(pin)') \
	    $(VIEWS_REFERENCE) $(VIEWS_REVISED)

compare-scan-lengths:
	@test -n "$(CHAINS_REFERENCE)" || { echo "compare-scan-lengths: CHAINS_REFERENCE is not set"; exit 1; }
	@mkdir -p $(COMPARE_DIR)
	python3 scripts/scan_lengths.py $(CHAINS_REVISED) --out $(COMPARE_DIR)/rbe_scan_lengths.csv \
	    --reference $(CHAINS_REFERENCE)

# ------------------------------------------------------------------------------
# All comparisons
# ------------------------------------------------------------------------------

# Every comparison runs, whatever the ones before it gave.
views-compare:
	@passed=0; failed=0; \
	for step in $(VIEWS_COMPARE); do \
	  if $(MAKE) --no-print-directory compare-$$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "=== compare-$$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
