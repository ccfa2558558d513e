# ------------------------------------------------------------------------------
# integration.mk    Clock arrival figures for chip integration
# ------------------------------------------------------------------------------

ARRIVAL_CORNERS ?= $(VIEW_CORNERS)
ARRIVAL_THREADS ?= 4
ARRIVAL_SDC     ?= constraints/rbe_func.sdc
ARRIVAL_DIR     ?= $(RBE_DIR)/reports/clock_arrival

# One session for each corner, one after another. The views are read as they
# stand and are never rebuilt from here, so a missing view fails the target.
.PHONY: clock-arrival
clock-arrival:
	@mkdir -p $(ARRIVAL_DIR)
	@for corner in $(ARRIVAL_CORNERS); do \
	  for file in $(VIEW_DIR)/rbe.v $(VIEW_DIR)/rbe_$$corner.spef; do \
	    test -f $$file || { echo "clock-arrival: $$file missing"; exit 1; }; \
	  done; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) ARRIVAL_CORNER=$$corner ARRIVAL_NETLIST=$(VIEW_DIR)/rbe.v \
	      ARRIVAL_SPEF=$(VIEW_DIR)/rbe_$$corner.spef ARRIVAL_SDC=$(ARRIVAL_SDC) \
	      ARRIVAL_OUT=$(ARRIVAL_DIR)/clock_arrival_$$corner.txt \
	      $(STA_TOOL) -no_splash -threads $(ARRIVAL_THREADS) -exit scripts/clock_arrival.tcl \
	      > $(ARRIVAL_DIR)/clock_arrival_$$corner.log 2>&1; \
	  grep -q "^clock_arrival: $$corner written" $(ARRIVAL_DIR)/clock_arrival_$$corner.log \
	    || { grep -v "^Warning" $(ARRIVAL_DIR)/clock_arrival_$$corner.log | tail -20; exit 1; }; \
	  grep "^clock_arrival: $$corner [a-z]* *all " $(ARRIVAL_DIR)/clock_arrival_$$corner.log; \
	done

# ------------------------------------------------------------------------------
# Same layout as release 1.3
# ------------------------------------------------------------------------------

SAME_LAYOUT_REFERENCE ?= flow/release_1_3.sha256

# The final DEF, the GDS without its dates, the func models, abstract,
# parasitics and netlist against the hashes of the release 1.3 rebuild.
.PHONY: same-layout
same-layout: $(SAME_LAYOUT_REFERENCE) scripts/gds_digest.py
	@status=0; checked=0; \
	while read -r hash name; do \
	  case "$$hash" in '#'*|'') continue ;; esac; \
	  case $$name in \
	    final.def) file=$(RBE_DIR)/final.def ;; \
	    final.gds) file=$(RBE_DIR)/final.gds ;; \
	    *)         file=$(VIEW_DIR)/$$name ;; \
	  esac; \
	  if [ ! -f $$file ]; then echo "same-layout: $$file missing"; status=1; continue; fi; \
	  if [ $$name = final.gds ]; then \
	    ours=$$(python3 scripts/gds_digest.py $$file | cut -d' ' -f1); \
	  else \
	    ours=$$(sha256sum $$file | cut -d' ' -f1); \
	  fi; \
	  checked=$$((checked + 1)); \
	  if [ "$$ours" = "$$hash" ]; then echo "same-layout: $$name equal, $$ours"; \
	  else echo "same-layout: $$name DIFFERS, $${ours:-unreadable} against $$hash"; status=1; fi; \
	done < $(SAME_LAYOUT_REFERENCE); \
	[ $$checked -gt 0 ] || { echo "same-layout: no hash in $(SAME_LAYOUT_REFERENCE)"; status=1; }; \
	echo "same-layout: $$checked files, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
