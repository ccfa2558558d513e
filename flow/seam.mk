# ------------------------------------------------------------------------------
# seam.mk    Abutment seam and full-die checks of the kit's deck
# ------------------------------------------------------------------------------

DRC_TOOL    ?= klayout
DRC_DECK    ?= $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_THREADS ?= 4

# The deck asks for eight threads and deep mode itself. The start-up script
# caps its threads at DRC_THREADS and, with a tile size given, keeps it in tiled
# mode. The deck's text is run as the kit has it.
DRC_RUN = $(DRC_TOOL) -b -rd max_threads=$(DRC_THREADS) -rm scripts/drc_setup.rb $(DRC_TILING) -r $(DRC_DECK)
DRC_TILING =

# ------------------------------------------------------------------------------
# Seam of two abutted instances
# ------------------------------------------------------------------------------

SEAM_GDS    ?= $(RBE_DIR)/final.gds
SEAM_DEF    ?= $(RBE_DIR)/final.def
SEAM_LEF    ?= $(VIEW_DIR)/rbe.lef
SEAM_PITCH  := 159.84
SEAM_WINDOW ?= 1.0

# Half height of the band across the seam. It reaches past the core edge
# (2.16 um inside the die) into the first cell rows, which covers the deck's
# widest spacing rule (1.0 um) from every shape of either instance. The 30 um
# reach of ACTIVE.LUP.1 looks for taps, and an abutting instance can only add
# taps, so that rule gives no marker that the pair has and an instance lacks.
SEAM_BAND ?= 5.0

# Bad inputs, each built in a folder of its own:
#   SEAM_BAD=overlap  upper instance 0.1 um low
#   SEAM_BAD=shift    upper instance one M5 pitch (0.048 um) east
#   SEAM_BAD=plant    M5 stub of a block net 0.05 um inside the lower north edge
#   SEAM_BAD=jog      upper instance half an M5 wire width (0.012 um) east
SEAM_BAD    ?=

# Every shape within the window of the seam must be a chain pin or a strap;
# 0 only lists the others, for a look at a layout without the keep-out
SEAM_STRICT ?= 1

SEAM_BAD_overlap = --overlap 0.1
SEAM_BAD_shift   = --shift 0.048
SEAM_BAD_plant   = --plant-gap 0.05
SEAM_BAD_jog     = --shift 0.012

SEAM_DIR := $(RBE_DIR)/seam$(if $(SEAM_BAD),_$(SEAM_BAD))

.PHONY: check-seam
check-seam:
	@test -z "$(SEAM_BAD)" -o -n "$(SEAM_BAD_$(SEAM_BAD))" || { echo "check-seam: unknown SEAM_BAD=$(SEAM_BAD)"; exit 1; }
	@for file in $(SEAM_GDS) $(SEAM_DEF) $(SEAM_LEF); do \
	  test -f $$file || { echo "check-seam: $$file missing"; echo "check-seam: FAIL"; exit 1; }; \
	done
	@mkdir -p $(SEAM_DIR)
	$(PYTHON_EXE) scripts/check_seam.py pair $(SEAM_GDS) --out $(SEAM_DIR) --pitch $(SEAM_PITCH) --band $(SEAM_BAND) \
	    $(SEAM_BAD_$(SEAM_BAD))
	@for band in pair lower upper; do \
	  rm -f $(SEAM_DIR)/band_$$band.lyrdb; \
	  start=$$(date +%s); \
	  $(DRC_RUN) -rd in_gds=$(abspath $(SEAM_DIR))/band_$$band.gds -rd report_file=$(abspath $(SEAM_DIR))/band_$$band.lyrdb \
	      > $(SEAM_DIR)/band_$$band.log 2>&1 \
	    || { tail -20 $(SEAM_DIR)/band_$$band.log; echo "check-seam: deck failed on band_$$band"; echo "check-seam: FAIL"; exit 1; }; \
	  if grep -q "^ERROR" $(SEAM_DIR)/band_$$band.log; then \
	    grep -m 3 "^ERROR" $(SEAM_DIR)/band_$$band.log; echo "check-seam: deck failed on band_$$band"; echo "check-seam: FAIL"; exit 1; \
	  fi; \
	  echo "check-seam: deck on band_$$band in $$(( $$(date +%s) - start )) s"; \
	done
	$(PYTHON_EXE) scripts/check_seam.py judge $(SEAM_DIR)/pair.gds --def $(SEAM_DEF) --lef $(SEAM_LEF) \
	    --platform $(PLATFORM_DIR) --pitch $(SEAM_PITCH) --window $(SEAM_WINDOW) $(if $(filter 1,$(SEAM_STRICT)),--strict) \
	    --markers $(addprefix $(SEAM_DIR)/band_,pair.lyrdb lower.lyrdb upper.lyrdb) --out $(SEAM_DIR)/seam_report.txt

# ------------------------------------------------------------------------------
# Kit's deck over the whole die
# ------------------------------------------------------------------------------

DRC_GDS ?= $(RBE_DIR)/final.gds
DRC_DIR ?= $(RBE_DIR)/drc_full

# The latch-up rule ACTIVE.LUP.1 as the deck has it (deck), or left out of
# the deck's run and replaced by the stricter tap distance of drc-latchup
# (own), since the deck's form of it outgrows the machine's memory
DRC_LATCHUP ?= deck

# Tiles in um for the whole die, empty for the deck's deep mode. The tiles run
# flat and side by side, one to a thread. The border covers the 30 um reach of
# ACTIVE.LUP.1; without that rule the widest reach of the deck is the 2 um of
# the two 1 um shrinks in M8.W.5 and M9.W.5, and 5 um covers it.
DRC_TILE        ?=
DRC_OWN_BORDER  ?= 5
DRC_TILE_BORDER ?= $(if $(filter own,$(DRC_LATCHUP)),$(DRC_OWN_BORDER),31)

drc-full: DRC_TILING = $(if $(DRC_TILE),-rd tile_size=$(DRC_TILE) -rd tile_border=$(DRC_TILE_BORDER)) \
                       $(if $(filter own,$(DRC_LATCHUP)),-rd skip_latchup=1)

# Rules that stock blocks break too: the sign-off's DRC check lists only
# their markers, rule by rule, on its draw of windows. Several lists, from
# draws with --seed, add up.
DRC_STOCK_LIST ?= $(BUILD)/signoff/rbe/drc/violations.txt

# The sign-off's DRC check alone on the draw of windows of DRC_SEED, for its
# marker list
DRC_SEED ?= 1

.PHONY: drc-stock-seed
drc-stock-seed:
	$(SIGNOFF) run $(CONFIG) --only drc --seed $(DRC_SEED) --out $(BUILD)/signoff/drc_seed$(DRC_SEED)

.PHONY: drc-full
drc-full:
	@test -f $(DRC_GDS) || { echo "drc-full: $(DRC_GDS) missing"; echo "drc-full: FAIL"; exit 1; }
	@mkdir -p $(DRC_DIR)
	@rm -f $(DRC_DIR)/full.lyrdb $(DRC_DIR)/time.txt
	@echo "drc-full: deck on $(DRC_GDS) with $(DRC_THREADS) threads, $(if $(DRC_TILE),tiles of $(DRC_TILE) um,deep mode)"
	@/usr/bin/time -f "%e %M" -o $(DRC_DIR)/time.txt \
	    $(DRC_RUN) -rd in_gds=$(abspath $(DRC_GDS)) -rd report_file=$(abspath $(DRC_DIR))/full.lyrdb > $(DRC_DIR)/full.log 2>&1 \
	  || { tail -20 $(DRC_DIR)/full.log; echo "drc-full: FAIL"; exit 1; }
	@if grep -q "^ERROR" $(DRC_DIR)/full.log; then grep -m 3 "^ERROR" $(DRC_DIR)/full.log; echo "drc-full: FAIL"; exit 1; fi
	@$(MAKE) --no-print-directory drc-full-judge
	@if [ "$(DRC_LATCHUP)" = own ]; then \
	  echo "drc-full: ACTIVE.LUP.1 was left out of the deck's run; drc-latchup checks it"; \
	  $(MAKE) --no-print-directory drc-latchup; \
	fi

# Markers of a finished deck run by rule, against the stock rules. The deck
# does not read the stock list, so the judge alone asks for it and can be run
# again once the sign-off has written it.
.PHONY: drc-full-judge
drc-full-judge:
	@for file in $(DRC_STOCK_LIST); do \
	  test -f $$file || { echo "drc-full: $$file missing"; echo "drc-full: FAIL"; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/drc_full.py $(DRC_DIR)/full.lyrdb --stock $(DRC_STOCK_LIST) --time $(DRC_DIR)/time.txt \
	    --out $(DRC_DIR)/drc_full.txt

# ------------------------------------------------------------------------------
# Kit's deck over the die in bands
# ------------------------------------------------------------------------------

# Band cores in um, across the full die width unless a width is given. The
# border must cover the deck's widest reach, the 30 um of ACTIVE.LUP.1, or a
# core device whose tap lies outside the band is marked.
DRC_BAND_HEIGHT ?= 20
DRC_BAND_WIDTH  ?=
DRC_BAND_BORDER ?= 31
DRC_BAND_JOBS   ?= 1
DRC_BAND_DIR    ?= $(DRC_DIR)/bands

# GB for all running bands together; a band over it is stopped and fails
DRC_BAND_MEMORY ?= 14

# Minutes per band, empty for no limit
DRC_BAND_TIMEOUT ?=

# Band numbers to run, for a trial; the judge fails on every band not run
DRC_BAND_ONLY ?=

# Bands run flat, in one tile of the deck's own 1 mm, because deep mode stalls
# in ACTIVE.LUP.1: its not_interacting on devices grown by 30 um grew to 14 GB
# on one band in deep mode. Empty for deep mode. A single tile runs on one
# thread whatever DRC_THREADS says, so DRC_BAND_JOBS sets the cores in use.
DRC_BAND_TILE ?= 1000

drc-bands: DRC_TILING = $(if $(DRC_BAND_TILE),-rd tile_size=$(DRC_BAND_TILE) -rd tile_border=$(DRC_BAND_BORDER)) \
                        $(if $(filter own,$(DRC_LATCHUP)),-rd skip_latchup=1)

# How the die is cut, in place of rows and columns of bands, and the judge's
# report file
DRC_BAND_CUT ?= --height $(DRC_BAND_HEIGHT) $(if $(DRC_BAND_WIDTH),--width $(DRC_BAND_WIDTH))
DRC_BAND_OUT ?= $(DRC_DIR)/drc_bands.txt

.PHONY: drc-bands
drc-bands:
	@for file in $(DRC_GDS) $(DRC_STOCK_LIST) $(DRC_DECK); do \
	  test -f $$file || { echo "drc-bands: $$file missing"; echo "drc-bands: FAIL"; exit 1; }; \
	done
	@mkdir -p $(DRC_BAND_DIR)
	@rm -f $(DRC_BAND_DIR)/band_* $(DRC_BAND_DIR)/bands.txt $(DRC_BAND_OUT)
	$(PYTHON_EXE) scripts/drc_bands.py cut $(DRC_GDS) --out $(DRC_BAND_DIR) $(DRC_BAND_CUT) --border $(DRC_BAND_BORDER)
	@echo "drc-bands: deck $(if $(DRC_BAND_TILE),flat,in deep mode with $(DRC_THREADS) threads) per band, $(DRC_BAND_JOBS) bands at a time"
	-$(PYTHON_EXE) scripts/drc_bands.py run $(DRC_BAND_DIR) --jobs $(DRC_BAND_JOBS) --memory $(DRC_BAND_MEMORY) \
	    $(if $(DRC_BAND_TIMEOUT),--timeout $(DRC_BAND_TIMEOUT)) $(if $(DRC_BAND_ONLY),--only '$(DRC_BAND_ONLY)') \
	    -- $(DRC_RUN)
	@$(MAKE) --no-print-directory drc-bands-judge

# Markers in the band cores by rule, against the stock rules. It follows a
# failed band run too, and a band that did not finish or left no readable
# report fails it.
.PHONY: drc-bands-judge
drc-bands-judge:
	$(PYTHON_EXE) scripts/drc_bands.py judge $(DRC_BAND_DIR) --stock $(DRC_STOCK_LIST) --out $(DRC_BAND_OUT)

# Strips along the inner tile edges of a tiled drc-full run, each run flat in
# one piece without ACTIVE.LUP.1. In tiles, rules that filter edges by length
# can differ on a tile edge, where the edges are cut (drc-tile-check); each
# strip's core covers the 2 um reach of the deck either side of the edge.
DRC_LINE_CORE ?= 2

# Strip pieces in um along the edge, empty for strips across the die. Flat in
# one piece, the via enclosure checks of a strip across the dense middle of
# the die took over 30 minutes each on one thread.
DRC_LINE_PIECE ?= 40

.PHONY: drc-tile-lines
drc-tile-lines:
	@test -n "$(DRC_TILE)" || { echo "drc-tile-lines: no DRC_TILE of the tiled run"; echo "drc-tile-lines: FAIL"; exit 1; }
	@$(MAKE) --no-print-directory drc-bands DRC_LATCHUP=own DRC_BAND_DIR=$(DRC_DIR)/lines \
	    DRC_BAND_BORDER=$(DRC_OWN_BORDER) DRC_BAND_OUT=$(DRC_DIR)/drc_tile_lines.txt \
	    DRC_BAND_CUT="--tile-lines $(DRC_TILE) --tile-border $(DRC_OWN_BORDER) --line-core $(DRC_LINE_CORE) \
	                  $(if $(DRC_LINE_PIECE),--line-piece $(DRC_LINE_PIECE))"

# The tiled full-die run's markers against the strips' within the strip
# cores, by rule (a report, which fails only when a database can't be read)
.PHONY: drc-tile-lines-compare
drc-tile-lines-compare:
	$(PYTHON_EXE) scripts/drc_tile_check.py strips $(DRC_DIR)/full.lyrdb $(DRC_DIR)/lines \
	    --out $(DRC_DIR)/drc_tile_lines_compare.txt

# ------------------------------------------------------------------------------
# Tap distance of every device, a stricter form of ACTIVE.LUP.1
# ------------------------------------------------------------------------------

.PHONY: drc-latchup
drc-latchup:
	@test -f $(DRC_GDS) || { echo "drc-latchup: $(DRC_GDS) missing"; echo "drc-latchup: FAIL"; exit 1; }
	@mkdir -p $(DRC_DIR)
	$(PYTHON_EXE) scripts/drc_latchup.py $(DRC_GDS) --deck $(DRC_DECK) --out $(DRC_DIR)/drc_latchup.txt

# ------------------------------------------------------------------------------
# Flat tiles of the deck against the deck in one piece
# ------------------------------------------------------------------------------

# A window of the die, in um, runs through the deck without ACTIVE.LUP.1 flat
# in one piece (one tile of 1 mm) and in tiles of DRC_CHECK_TILE um with the
# border of the full-die run without that rule; the markers of each rule must
# cover the same area in both. Small tiles put many tile edges into the
# window. Deep mode cannot be the reference: its report gives each cell's
# markers once, not per instance.
DRC_CHECK_BOX     ?= 100 60 140 100
DRC_CHECK_TILE    ?= 10
DRC_CHECK_THREADS ?= 4
DRC_CHECK_DIR     ?= $(DRC_DIR)/tile_check
DRC_CHECK_RUN      = $(DRC_TOOL) -b -rm scripts/drc_setup.rb -rd skip_latchup=1

.PHONY: drc-tile-check
drc-tile-check:
	@test -f $(DRC_GDS) || { echo "drc-tile-check: $(DRC_GDS) missing"; echo "drc-tile-check: FAIL"; exit 1; }
	@mkdir -p $(DRC_CHECK_DIR)
	@rm -f $(DRC_CHECK_DIR)/*.lyrdb $(DRC_CHECK_DIR)/drc_tile_check.txt
	$(PYTHON_EXE) scripts/drc_tile_check.py cut $(DRC_GDS) --box $(DRC_CHECK_BOX) --out $(DRC_CHECK_DIR)/window.gds
	@echo "drc-tile-check: the window in one piece and in tiles of $(DRC_CHECK_TILE) um with a border of $(DRC_OWN_BORDER) um, side by side"
	@$(DRC_CHECK_RUN) -rd max_threads=1 -rd tile_size=1000 -rd tile_border=0 -r $(DRC_DECK) \
	    -rd in_gds=$(abspath $(DRC_CHECK_DIR))/window.gds \
	    -rd report_file=$(abspath $(DRC_CHECK_DIR))/whole.lyrdb > $(DRC_CHECK_DIR)/whole.log 2>&1 & whole=$$!; \
	 $(DRC_CHECK_RUN) -rd max_threads=$(DRC_CHECK_THREADS) -rd tile_size=$(DRC_CHECK_TILE) -rd tile_border=$(DRC_OWN_BORDER) \
	    -r $(DRC_DECK) -rd in_gds=$(abspath $(DRC_CHECK_DIR))/window.gds \
	    -rd report_file=$(abspath $(DRC_CHECK_DIR))/tiled.lyrdb > $(DRC_CHECK_DIR)/tiled.log 2>&1; status=$$?; \
	 wait $$whole || status=1; \
	 for mode in whole tiled; do \
	   if grep -q "^ERROR" $(DRC_CHECK_DIR)/$$mode.log; then grep -m 3 "^ERROR" $(DRC_CHECK_DIR)/$$mode.log; status=1; fi; \
	 done; \
	 [ $$status = 0 ] || { echo "drc-tile-check: a deck run failed"; echo "drc-tile-check: FAIL"; exit 1; }
	$(PYTHON_EXE) scripts/drc_tile_check.py compare $(DRC_CHECK_DIR)/whole.lyrdb $(DRC_CHECK_DIR)/tiled.lyrdb \
	    --box $(DRC_CHECK_BOX) --tile $(DRC_CHECK_TILE) --tile-border $(DRC_OWN_BORDER) --line-core $(DRC_LINE_CORE) \
	    --out $(DRC_CHECK_DIR)/drc_tile_check.txt

# The comparison alone, on the deck runs of the last drc-tile-check
.PHONY: drc-tile-compare
drc-tile-compare:
	$(PYTHON_EXE) scripts/drc_tile_check.py compare $(DRC_CHECK_DIR)/whole.lyrdb $(DRC_CHECK_DIR)/tiled.lyrdb \
	    --box $(DRC_CHECK_BOX) --tile $(DRC_CHECK_TILE) --tile-border $(DRC_OWN_BORDER) --line-core $(DRC_LINE_CORE) \
	    --out $(DRC_CHECK_DIR)/drc_tile_check.txt

# ------------------------------------------------------------------------------
# One kit cell alone
# ------------------------------------------------------------------------------

# The deck without ACTIVE.LUP.1, flat, on the kit cell DRC_CELL cut alone out
# of the kit's GDS, to show whether a marker under that cell is its own
DRC_CELL ?=

.PHONY: drc-cell
drc-cell:
	@test -n "$(DRC_CELL)" || { echo "drc-cell: no DRC_CELL"; echo "drc-cell: FAIL"; exit 1; }
	@mkdir -p $(DRC_DIR)/cells
	$(PYTHON_EXE) scripts/drc_cell.py cut $(DRC_CELL) --gds-dir $(PLATFORM_DIR)/gds --out $(DRC_DIR)/cells/$(DRC_CELL).gds
	@rm -f $(DRC_DIR)/cells/$(DRC_CELL).lyrdb
	@$(DRC_TOOL) -b -rm scripts/drc_setup.rb -rd skip_latchup=1 -rd tile_size=1000 -rd tile_border=0 -rd max_threads=1 \
	    -r $(DRC_DECK) -rd in_gds=$(abspath $(DRC_DIR))/cells/$(DRC_CELL).gds \
	    -rd report_file=$(abspath $(DRC_DIR))/cells/$(DRC_CELL).lyrdb > $(DRC_DIR)/cells/$(DRC_CELL).log 2>&1 \
	  || { tail -20 $(DRC_DIR)/cells/$(DRC_CELL).log; echo "drc-cell: FAIL"; exit 1; }
	@if grep -q "^ERROR" $(DRC_DIR)/cells/$(DRC_CELL).log; then grep -m 3 "^ERROR" $(DRC_DIR)/cells/$(DRC_CELL).log; echo "drc-cell: FAIL"; exit 1; fi
	$(PYTHON_EXE) scripts/drc_cell.py markers $(DRC_DIR)/cells/$(DRC_CELL).lyrdb
