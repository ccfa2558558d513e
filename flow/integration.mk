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
