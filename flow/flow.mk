# ------------------------------------------------------------------------------
# flow.mk    Layout stages of the rbe macro, from netlist to GDS
# ------------------------------------------------------------------------------

RBE_DIR := $(BUILD)/rbe
LOG_DIR := $(RBE_DIR)/logs

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

COMMON_SETTINGS = \
    PLATFORM_DIR=$(PLATFORM_DIR) \
    FLOW_DIR=flow \
    RESULT_DIR=$(RBE_DIR) \
    SDC_FILE=constraints/rbe_layout.sdc

floorplan_SETTINGS = \
    NETLIST=$(SYNTH_DIR)/rbe.v \
    DIE_WIDTH=239.76 \
    DIE_HEIGHT=159.84 \
    CORE_WIDTH=233.28 \
    CORE_HEIGHT=155.52 \
    CORE_UTILIZATION=0.63 \
    UTILIZATION_TOLERANCE=0.015 \
    MACRO_CHANNEL=10 \
    MACRO_HALO=2 \
    CHAIN_COLUMN_MIN=20 \
    PP_RAM_OFFSET=12 \
    TAP_DISTANCE=25 \
    CHAIN_PIN_TRACKS=5 \
    WEST_PIN_TRACKS=8

pdn_SETTINGS = \
    MESH_WIDTH=1.96 \
    MESH_M8_ROWS=22 \
    MESH_M8_FIRST_RAIL=5 \
    MESH_M9_PITCH=6.0 \
    RAIL_STRAP_WIDTH=0.12 \
    RAIL_PICKUP_REACH=0.6 \
    MACRO_STRAP_WIDTH=0.504 \
    MACRO_STRAP_PITCH=4.0 \
    CUT_PITCH_M6_M7=0.078 \
    CUT_PITCH_M8_M9=0.114

scan_swap_SETTINGS = \
    SCAN_KEEP_PLAIN='u_core_reset.* u_apb_reset.* *.first_stage$$* u_scan.scan_in_retime\[*'

global_place_SETTINGS = \
    MIN_ROUTING_LAYER=M2 \
    MAX_ROUTING_LAYER=M7 \
    PLACE_DENSITY=0.70

scan_stitch_SETTINGS = \
    SCAN_CHAINS=16 \
    SCAN_BAND=10

place_SETTINGS = \
    $(global_place_SETTINGS) \
    CLOCK_WIRE_LAYER=M5 \
    SETUP_MARGIN=0 \
    PORT_BUFFER=BUFx2_ASAP7_75t_SL \
    PLACE_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*'

# Fill for each threshold, since a gap takes the implant of its neighbours
FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

route_layer_SETTINGS = \
    MIN_ROUTING_LAYER=M2 \
    MAX_ROUTING_LAYER=M7 \
    MIN_CLOCK_ROUTING_LAYER=M4 \
    CLOCK_WIRE_LAYER=M5 \
    PLACE_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*' \
    HOLD_CELLS='HB*_ASAP7_75t_*'

MACRO_CLOCK_PINS = 18

cts_SETTINGS = \
    $(route_layer_SETTINGS) \
    CLOCK_ROOT_BUFFER=BUFx16f_ASAP7_75t_SL \
    CLOCK_BUFFERS='BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL' \
    CLOCK_MAX_SKEW=30 \
    MACRO_CLOCK_PINS=$(MACRO_CLOCK_PINS) \
    SETUP_MARGIN=10 \
    HOLD_MARGIN=10

global_route_SETTINGS = \
    $(route_layer_SETTINGS) \
    LOWER_ROUTING_ADJUSTMENT=0.18 \
    UPPER_ROUTING_ADJUSTMENT=0.0 \
    SEAM_KEEPOUT=1.0 \
    SEAM_PIN_MARGIN=0.5 \
    SEAM_KEEPOUT_LAYERS='M2 M3 M4 M5 M6 M7' \
    SETUP_MARGIN=5 \
    HOLD_MARGIN=-0.01

detail_route_SETTINGS = \
    $(route_layer_SETTINGS) \
    ROUTE_START_SLACK=10 \
    ROUTE_ITERATIONS=64 \
    NETLIST_SKIP_CELLS='TAPCELL_ASAP7_75t_R $(FILL_CELLS)'

finish_SETTINGS = \
    $(route_layer_SETTINGS) \
    FILL_CELLS='$(FILL_CELLS)' \
    NETLIST_SKIP_CELLS='TAPCELL_ASAP7_75t_R $(FILL_CELLS)'

eco_SETTINGS = \
    $(finish_SETTINGS) \
    SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) \
    SETUP_MARGIN=5 \
    HOLD_MARGIN=8 \
    ROUTE_ITERATIONS=64

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Parasitics of the last sign-off run, which the ECO stage reads when present
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/rbe/parasitics
PYTHON_EXE         ?= python3

# Each stage reads the checkpoint before it and writes NAME.odb and NAME.def.
# It is redone when the content of its script, its settings or its input
# changes, as its stamp records.
STAGES = 2_floorplan:floorplan 3_pdn:pdn 4_scan_swap:scan_swap \
         5_global:global_place 6_scan_stitch:scan_stitch 7_place:place \
         8_cts:cts 9_groute:global_route 10_route:detail_route 11_final:finish 12_eco:eco

stage_name   = $(word 1,$(subst :, ,$(1)))
shell_quote  = $(subst ','\'',$(1))
stage_script = $(word 2,$(subst :, ,$(1)))

define layout_stage
$(RBE_DIR)/$(call stage_name,$(1)).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); \
	 { sha256sum flow/setup.tcl flow/$(call stage_script,$(1)).tcl $(2) $(3); \
	   echo '$$(call shell_quote,$$(COMMON_SETTINGS) $$($(call stage_script,$(1))_SETTINGS))'; } | sha256sum > $$$$new; \
	 cmp -s $$$$new $$@ && rm -f $$$$new || mv -f $$$$new $$@

$(RBE_DIR)/$(call stage_name,$(1)).odb: $(RBE_DIR)/$(call stage_name,$(1)).sha
	@mkdir -p $(LOG_DIR)
	@echo "layout: $(call stage_name,$(1))"
	@env $$(COMMON_SETTINGS) $$($(call stage_script,$(1))_SETTINGS) \
	    $$(LAYOUT_RUN) flow/$(call stage_script,$(1)).tcl > $(LOG_DIR)/$(call stage_name,$(1)).log 2>&1 \
	    || { tail -30 $(LOG_DIR)/$(call stage_name,$(1)).log; exit 1; }
	@grep -h "^floorplan:\|^scan_swap:\|^chain \|^place:\|^Design area\|^[0-9]*_[a-z]*: " $(LOG_DIR)/$(call stage_name,$(1)).log || true

.PHONY: $(subst _,-,$(call stage_script,$(1)))
$(subst _,-,$(call stage_script,$(1))): $(RBE_DIR)/$(call stage_name,$(1)).odb
endef

$(eval $(call layout_stage,2_floorplan:floorplan,$(SYNTH_DIR)/rbe.v,constraints/rbe_func.sdc))
$(eval $(call layout_stage,3_pdn:pdn,$(RBE_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,4_scan_swap:scan_swap,$(RBE_DIR)/3_pdn.odb))
$(eval $(call layout_stage,5_global:global_place,$(RBE_DIR)/4_scan_swap.odb))
$(eval $(call layout_stage,6_scan_stitch:scan_stitch,$(RBE_DIR)/5_global.odb))
$(eval $(call layout_stage,7_place:place,$(RBE_DIR)/6_scan_stitch.odb))
$(eval $(call layout_stage,8_cts:cts,$(RBE_DIR)/7_place.odb,flow/reports.tcl))
$(eval $(call layout_stage,9_groute:global_route,$(RBE_DIR)/8_cts.odb,flow/reports.tcl))
$(eval $(call layout_stage,10_route:detail_route,$(RBE_DIR)/9_groute.odb,flow/reports.tcl))
$(eval $(call layout_stage,11_final:finish,$(RBE_DIR)/10_route.odb,flow/reports.tcl))
$(eval $(call layout_stage,12_eco:eco,$(RBE_DIR)/11_final.odb,flow/reports.tcl $(wildcard $(SIGNOFF_PARASITICS)/*.spef)))

# ------------------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------------------

# The ECO stage passes the routed database on unchanged when nothing fails, so
# its output is always the final one.
FINAL_STAGE ?= 12_eco

.PHONY: route layout
route: detail-route
layout: gds congestion $(RBE_DIR)/12_eco.png

$(RBE_DIR)/final.def: $(RBE_DIR)/$(FINAL_STAGE).odb
	cp $(RBE_DIR)/$(FINAL_STAGE).def $@
	cp $(RBE_DIR)/$(FINAL_STAGE).odb $(RBE_DIR)/final.odb
	cp $(RBE_DIR)/$(FINAL_STAGE).v $(RBE_DIR)/final.v

.PHONY: gds
gds: $(RBE_DIR)/final.gds

$(RBE_DIR)/final.gds: $(RBE_DIR)/final.def flow/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=$< GDS_OUT=$@ GDS_REPORT=$(RBE_DIR)/reports/final_gds.txt \
	    $(PYTHON_EXE) flow/gds.py > $(LOG_DIR)/final_gds.log 2>&1 || { tail -20 $(LOG_DIR)/final_gds.log; exit 1; }
	@cat $(RBE_DIR)/reports/final_gds.txt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEW_DIR     := $(RBE_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift

views_SETTINGS = \
    PLATFORM_DIR=$(PLATFORM_DIR) \
    VIEW_DIR=$(VIEW_DIR) \
    VIEW_DATABASE=$(RBE_DIR)/final.odb \
    VIEW_SUPPLY_LAYER=M9 \
    VIEW_OBSTRUCTION_LAYERS='M1 M2 M3 M4 M5 M6 M7 M8 M9'

REFERENCE_DIR  := $(VIEW_DIR)/reference
REFERENCE_CASE := arith_16x16k3

REFERENCE_FILES = $(addprefix $(REFERENCE_DIR)/,rbe_model.py run_case.py README.rst) \
                  $(addprefix $(REFERENCE_DIR)/cases/$(REFERENCE_CASE)/,config.hex weights.hex acts.hex out.hex)

SHIFT_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rbe_shift_$(corner).lib)

VIEW_FILES = $(VIEW_DIR)/rbe.gds $(VIEW_DIR)/rbe.lef $(VIEW_DIR)/rbe.v $(VIEW_DIR)/rbe_pins.csv \
             $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rbe_$(corner).lib $(VIEW_DIR)/rbe_$(corner).spef) \
             $(SHIFT_MODELS) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/rbe_$(mode).sdc) \
             $(REFERENCE_FILES)

.PHONY: views
views: $(VIEW_FILES)

$(VIEW_DIR)/rbe.gds: $(RBE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/rbe.v: $(RBE_DIR)/final.def
	@mkdir -p $(@D)
	cp $(RBE_DIR)/final.v $@

# The timing models are written without the outside drivers, which the model
# writer would count into every arc.
$(VIEW_DIR)/model/rbe_%.sdc: constraints/rbe_%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEW_DIR)/rbe.lef: $(RBE_DIR)/final.def flow/abstract.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	env $(views_SETTINGS) $(LAYOUT_RUN) flow/abstract.tcl > $(LOG_DIR)/views_abstract.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/views_abstract.log; exit 1; }
	@grep -h "^abstract:" $(LOG_DIR)/views_abstract.log

$(VIEW_DIR)/rbe_pins.csv: $(RBE_DIR)/final.def flow/pin_order.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	env $(views_SETTINGS) $(LAYOUT_RUN) flow/pin_order.tcl > $(LOG_DIR)/views_pin_order.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/views_pin_order.log; exit 1; }
	@grep -h "^pin_order:" $(LOG_DIR)/views_pin_order.log

# One session for each corner, since with several corners loaded every model
# takes the slow clock-to-output.
$(VIEW_DIR)/rbe_%.lib $(VIEW_DIR)/rbe_%.spef: $(RBE_DIR)/final.def $(VIEW_DIR)/model/rbe_func.sdc flow/views.tcl \
                                              $(LAYOUT_VIEW_SETTINGS)
	@mkdir -p $(@D) $(LOG_DIR)
	env $(views_SETTINGS) VIEW_CORNER=$* VIEW_MODE=func VIEW_SPEF_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_DIR)/model/rbe_func.sdc \
	    VIEW_TOOL_SETTINGS='$(LAYOUT_VIEW_SETTINGS)' \
	    $(LAYOUT_RUN) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }
	@grep -h "^views:" $(LOG_DIR)/views_$*.log

# The shift models read the SPEF of the func session of their corner. Their
# rules are static, since the func rule above matches their names as well.
define shift_model
$(foreach corner,$(VIEW_CORNERS),$(1)/rbe_shift_$(corner).lib): $(1)/rbe_shift_%.lib: $(VIEW_DIR)/rbe_%.spef $(2) flow/views.tcl $$(LAYOUT_VIEW_SETTINGS)
	@mkdir -p $$(@D) $(LOG_DIR)
	env $$(views_SETTINGS) VIEW_DIR=$(1) VIEW_CORNER=$$* VIEW_MODE=shift VIEW_SPEF_DIR=$(VIEW_DIR) VIEW_SDC=$(2) \
	    VIEW_TOOL_SETTINGS='$$(LAYOUT_VIEW_SETTINGS)' \
	    $$(LAYOUT_RUN) flow/views.tcl > $(LOG_DIR)/$(3)_$$*.log 2>&1 || { tail -20 $(LOG_DIR)/$(3)_$$*.log; exit 1; }
	@grep -h "^views:" $(LOG_DIR)/$(3)_$$*.log
endef

$(eval $(call shift_model,$(VIEW_DIR),$(VIEW_DIR)/model/rbe_shift.sdc,views_shift))

# Shift models written with the input drivers of the constraints, in a folder
# of their own, to hold against check-views. The model writer of the layout
# tool's current release leaves the drivers out, and these models came out
# equal to those of views byte for byte.
DRIVEN_MODEL_DIR := $(RBE_DIR)/views_with_drivers

.PHONY: views-with-drivers
views-with-drivers: $(foreach corner,$(VIEW_CORNERS),$(DRIVEN_MODEL_DIR)/rbe_shift_$(corner).lib)

$(eval $(call shift_model,$(DRIVEN_MODEL_DIR),constraints/rbe_shift.sdc,views_with_drivers))

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

HANDOFF_DIR := $(RBE_DIR)/handoff
STA_THREADS ?= 4
STA_RUN      = $(STA_TOOL) -threads $(STA_THREADS)

timing_SETTINGS = \
    PLATFORM_DIR=$(PLATFORM_DIR) \
    TIMING_NETLIST=$(VIEW_DIR)/rbe.v

# Clock arrivals at the reference pins of the committed constraints of one
# mode, late at SS for the -max delays and early at FF for the -min delays
define handoff_arrivals
$(HANDOFF_DIR)/rbe_$(1)_$(2).txt: constraints/rbe_$(1).sdc $(VIEW_DIR)/rbe.v $(VIEW_DIR)/rbe_$(2).spef \
                                  flow/handoff_sdc.tcl flow/timing_load.tcl
	@mkdir -p $$(@D) $(LOG_DIR)
	env $(timing_SETTINGS) TIMING_CORNER=$(2) TIMING_SPEF=$(VIEW_DIR)/rbe_$(2).spef HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	    HANDOFF_DELAY=$(if $(filter SS,$(2)),max,min) \
	    $$(STA_RUN) -no_splash -exit flow/handoff_sdc.tcl > $(LOG_DIR)/handoff_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(LOG_DIR)/handoff_$(1)_$(2).log; exit 1; }
	@grep -h "^handoff_sdc:" $(LOG_DIR)/handoff_$(1)_$(2).log
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,SS FF,$(eval $(call handoff_arrivals,$(mode),$(corner)))))

$(VIEW_DIR)/rbe_%.sdc: constraints/rbe_%.sdc flow/handoff_sdc.py $(HANDOFF_DIR)/rbe_%_SS.txt $(HANDOFF_DIR)/rbe_%_FF.txt
	@mkdir -p $(@D)
	python3 flow/handoff_sdc.py --sdc $< --slow $(word 3,$^) --fast $(word 4,$^) --out $@

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

REFERENCE_SRC ?= .

$(REFERENCE_DIR)/rbe_model.py: $(REFERENCE_SRC)/model/rbe_model.py
	@mkdir -p $(@D)
	cp $< $@

$(REFERENCE_DIR)/%: $(REFERENCE_SRC)/views/%
	@mkdir -p $(@D)
	cp $< $@

$(REFERENCE_DIR)/cases/%: $(REFERENCE_SRC)/tests/cases/%
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Scan port window in mode shift
# ------------------------------------------------------------------------------

SCAN_TESTER_WINDOW_PS = 3500 5000

.PHONY: scan-window
scan-window: $(VIEW_DIR)/rbe.v $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rbe_$(corner).spef) \
             constraints/rbe_shift.sdc scripts/scan_window.py scripts/scan_window.tcl flow/timing_load.tcl
	python3 scripts/scan_window.py --sdc constraints/rbe_shift.sdc --views $(VIEW_DIR) --netlist $(VIEW_DIR)/rbe.v \
	    --platform $(PLATFORM_DIR) --corners '$(VIEW_CORNERS)' --tester $(SCAN_TESTER_WINDOW_PS) \
	    --sta '$(STA_RUN)' --work $(RBE_DIR)/scan_window --out $(RBE_DIR)/reports/scan_window.txt

# ------------------------------------------------------------------------------
# Pictures, checks and early sign-off
# ------------------------------------------------------------------------------

PICTURE_TOOL ?= openroad

.PHONY: picture
picture: $(RBE_DIR)/7_place.png

$(RBE_DIR)/%.png: $(RBE_DIR)/%.odb
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RBE_DIR)/$*.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit flow/picture.tcl \
	    > $(LOG_DIR)/$*_picture.log 2>&1 || { tail -20 $(LOG_DIR)/$*_picture.log; exit 1; }

# Global-route congestion over the placed cells of the routing stage
.PHONY: congestion
congestion: $(RBE_DIR)/9_groute_congestion.png

$(RBE_DIR)/9_groute_congestion.png: $(RBE_DIR)/9_groute.odb flow/congestion.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RBE_DIR)/9_groute.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.1 \
	    $(global_route_SETTINGS) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit flow/congestion.tcl \
	    > $(LOG_DIR)/9_groute_congestion.log 2>&1 || { tail -20 $(LOG_DIR)/9_groute_congestion.log; exit 1; }

FLOORPLAN_DEF ?= $(RBE_DIR)/2_floorplan.def
PLACED_STAGE  ?= $(RBE_DIR)/7_place
CHECK_FLOORPLAN_SETTINGS ?=
PLACED_DEF    ?= $(PLACED_STAGE).def
CHAIN_LIST    ?= $(RBE_DIR)/scan_chains.tsv

.PHONY: check-floorplan
check-floorplan: $(PLACED_STAGE).odb
	python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) --floorplan $(FLOORPLAN_DEF) \
	    --def $(PLACED_DEF) --chains $(CHAIN_LIST) \
	    --settings "$(floorplan_SETTINGS) $(global_place_SETTINGS) $(scan_stitch_SETTINGS) $(CHECK_FLOORPLAN_SETTINGS)"

# ------------------------------------------------------------------------------
# Routed checks for CI
# ------------------------------------------------------------------------------

# Judges the routed database after the ECO stage, which repairs the last
# misses of detailed routing. Fails on a router DRC marker, an unrouted net, an unconstrained endpoint, an
# illegal macro, an unconnected supply pin, a negative slack that
# signoff/pending does not list, or a constraint name that matches nothing,
# which the timer reports as a warning while the constraints are read.
.PHONY: route-ci
route-ci: $(RBE_DIR)/$(FINAL_STAGE).odb
	@env $(COMMON_SETTINGS) SDC_FILE=constraints/rbe_func.sdc CHECK_STAGE=$(FINAL_STAGE) $(LAYOUT_RUN) flow/route_check.tcl \
	    > $(LOG_DIR)/$(FINAL_STAGE)_ci.log 2>&1; status=$$?; \
	    grep -h "^route-ci:\|^Error" $(LOG_DIR)/$(FINAL_STAGE)_ci.log; \
	    unmatched=$$(grep -c "^\[WARNING STA-[0-9]*\] .*\(not found\|does nothing\)" $(LOG_DIR)/$(FINAL_STAGE)_ci.log); \
	    echo "route-ci: unmatched constraints $$unmatched"; \
	    test $$status -eq 0 -a $$unmatched -eq 0

# ------------------------------------------------------------------------------
# Hand-off checks
# ------------------------------------------------------------------------------

STA_TOOL ?= sta

CLOCK_LATENCY_LIMIT_PS = 380
CLOCK_SKEW_LIMIT_PS    = 60
SLVT_LIMIT_PCT         = 32

# The models of each mode against full timing of the layout under the
# committed constraints, and their clock tree arcs against the earliest and
# latest clock arrivals at the register clock pins, formed as the model writer
# forms them. The sessions run on one thread each, STA_THREADS at a time.
# CHECK_MODEL_DIR names other models, such as those of views-with-drivers.
CHECK_MODEL_DIR ?= $(VIEW_DIR)
CHECK_MODES     ?= $(VIEW_MODES)
CHECK_CORNERS   ?= $(VIEW_CORNERS)
CHECK_VIEWS_DIR ?= $(RBE_DIR)/check_views

CHECK_VIEWS_ARGS = --views $(VIEW_DIR) --models $(CHECK_MODEL_DIR) --netlist $(VIEW_DIR)/rbe.v \
                   --constraints constraints --platform $(PLATFORM_DIR) --modes '$(CHECK_MODES)' \
                   --corners '$(CHECK_CORNERS)' --sta $(STA_TOOL) --jobs $(STA_THREADS)

.PHONY: check-views check-insertion check-pins check-clock check-vt
CHECK_VIEWS_INPUTS = $(VIEW_DIR)/rbe.v $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rbe_$(corner).lib $(VIEW_DIR)/rbe_$(corner).spef) \
                     $(SHIFT_MODELS) $(foreach mode,$(VIEW_MODES),constraints/rbe_$(mode).sdc)

check-views: $(CHECK_VIEWS_INPUTS) scripts/check_views.py scripts/check_views.tcl
	python3 scripts/check_views.py $(CHECK_VIEWS_ARGS) --work $(CHECK_VIEWS_DIR)

check-insertion: $(CHECK_VIEWS_INPUTS) scripts/check_insertion.py scripts/check_insertion.tcl scripts/check_views.py
	python3 scripts/check_insertion.py $(CHECK_VIEWS_ARGS) --work $(CHECK_VIEWS_DIR)/insertion

check-pins: $(VIEW_DIR)/rbe.lef $(VIEW_DIR)/rbe_pins.csv
	python3 scripts/check_pins.py $< --pins $(VIEW_DIR)/rbe_pins.csv --platform $(PLATFORM_DIR)

# Each hand-off SDC read alone on the routed layout, and its port slacks
# against those of the committed SDC, setup at SS and hold at FF. rst_n and the
# outputs that it gates, n_tready and s_tvalid, are accepted: their worst paths
# run under the reset bound, which leaves the clock latency out in both files,
# so they do not move with the clock arrival as the other ports do.
CHECK_SDC_ACCEPT = rst_n n_tready s_tvalid

.PHONY: check-sdc
check-sdc: $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/rbe_$(mode).sdc) $(VIEW_DIR)/rbe_SS.spef $(VIEW_DIR)/rbe_FF.spef \
           scripts/check_handoff_sdc.py scripts/check_handoff_sdc.tcl
	python3 scripts/check_handoff_sdc.py --handoff-dir $(VIEW_DIR) --committed-dir constraints --modes '$(VIEW_MODES)' \
	    --views $(VIEW_DIR) --netlist $(VIEW_DIR)/rbe.v --platform $(PLATFORM_DIR) \
	    --accept '$(CHECK_SDC_ACCEPT)' --sta '$(STA_RUN)' --work $(RBE_DIR)/check_sdc

check-clock: $(RBE_DIR)/final.def
	python3 scripts/check_clock.py --reports $(RBE_DIR)/reports --stage $(FINAL_STAGE) \
	    --database $(RBE_DIR)/$(FINAL_STAGE).odb \
	    --macro-pins $(MACRO_CLOCK_PINS) --max-latency-ps $(CLOCK_LATENCY_LIMIT_PS) --max-skew-ps $(CLOCK_SKEW_LIMIT_PS)

check-vt: $(RBE_DIR)/final.def
	python3 scripts/check_vt.py --def $< --max-slvt-pct $(SLVT_LIMIT_PCT)

SIGNOFF_JOBS ?= 4

# Options of the sign-off command, such as --release or --record
SIGNOFF_ARGS ?=

.PHONY: early
early: $(RBE_DIR)/7_place.odb
	signoff run signoff/rbe.toml -j $(SIGNOFF_JOBS) --early $(RBE_DIR)/7_place.def

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# Own checks in lanes that run side by side, each lane one step at a time.
# The IR sweep takes most of the time, so it has a lane of its own.
SIGNOFF_LANE_1 := ir-sweep
SIGNOFF_LANE_2 := check-seam mutant-proofs power-idle
SIGNOFF_LANE_3 := scan-sim xcheck check-floorplan check-views check-insertion check-pins check-sdc check-clock check-vt \
                  scan-window column-timing clock-arrival equiv compare-abstract
SIGNOFF_LANES  := 1 2 3
SIGNOFF_STEPS   = $(foreach lane,$(SIGNOFF_LANES),$(SIGNOFF_LANE_$(lane)))
CHECK_DIR      := $(BUILD)/signoff/checks

SIGNOFF_NAME ?= rbe

# Rebuilds what is stale, from synthesis to the ECO stage, GDS and views, then
# runs the project's own checks and the sign-off command on this layout. Only
# the verdict SIGNOFF PASS counts.
.PHONY: signoff signoff-checks own-checks
signoff:
	$(MAKE) --no-print-directory layout views
	$(MAKE) --no-print-directory signoff-checks

define signoff_lane
.PHONY: own-lane-$(1)
own-lane-$(1):
	@mkdir -p $(CHECK_DIR)
	@for step in $$(SIGNOFF_LANE_$(1)); do \
	  start=$$$$(date +%s); \
	  if $$(MAKE) --no-print-directory $$$$step > $(CHECK_DIR)/$$$$step.log 2>&1; then \
	    verdict=pass; else verdict=FAIL; fi; \
	  echo "$$$$verdict $$$$(($$$$(date +%s) - start))" > $(CHECK_DIR)/$$$$step.status; \
	done
endef

$(foreach lane,$(SIGNOFF_LANES),$(eval $(call signoff_lane,$(lane))))

# Prints each step's log in the order of the steps, and fails on a step
# without a verdict as on a failed one.
own-checks:
	@rm -rf $(CHECK_DIR)
	@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_LANES)) $(addprefix own-lane-,$(SIGNOFF_LANES))
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  cat $(CHECK_DIR)/$$step.log 2>/dev/null; \
	  if [ "$$(cut -d' ' -f1 $(CHECK_DIR)/$$step.status 2>/dev/null)" = pass ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "=== $$step failed"; \
	  fi; \
	  echo "=== $$step took $$(cut -d' ' -f2 $(CHECK_DIR)/$$step.status 2>/dev/null) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-checks:
	@mkdir -p $(BUILD)/signoff
	@{ $(MAKE) --no-print-directory own-checks; echo $$? > $(BUILD)/signoff/own_checks.status; } 2>&1 \
	    | tee $(BUILD)/signoff/own_checks.log; \
	own=$$(cat $(BUILD)/signoff/own_checks.status); \
	echo "=== sign-off"; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) -D layout=$(RBE_DIR) --out $(BUILD)/signoff/$(SIGNOFF_NAME) \
	    2>&1 | tee $(BUILD)/signoff/$(SIGNOFF_NAME).log; \
	if tail -1 $(BUILD)/signoff/$(SIGNOFF_NAME).log | grep -q "^SIGNOFF PASS"; then verdict=pass; else verdict=FAIL; fi; \
	echo "own checks: $$(grep '^[0-9]* passed, [0-9]* failed' $(BUILD)/signoff/own_checks.log | tail -1); sign-off: $$verdict"; \
	test $$own -eq 0 -a $$verdict = pass

# ------------------------------------------------------------------------------
# Integration checks
# ------------------------------------------------------------------------------

include flow/column.mk flow/integration.mk flow/ir.mk flow/views_compare.mk flow/power.mk flow/seam.mk

# ------------------------------------------------------------------------------
# Setup endpoints by unit and stage
# ------------------------------------------------------------------------------

# make slack-groups GROUP_STAGE=7_place GROUP_SLACK_PS=50
GROUP_STAGE    ?= 7_place
GROUP_SLACK_PS ?= 0

.PHONY: slack-groups
slack-groups: $(RBE_DIR)/$(GROUP_STAGE).odb flow/slack_groups.tcl scripts/slack_groups.py
	@mkdir -p $(RBE_DIR)/reports
	env $(COMMON_SETTINGS) GROUP_STAGE=$(GROUP_STAGE) GROUP_SLACK_PS=$(GROUP_SLACK_PS) \
	    GROUP_OUT=$(RBE_DIR)/reports/$(GROUP_STAGE)_endpoints.txt \
	    $(LAYOUT_RUN) flow/slack_groups.tcl > $(LOG_DIR)/$(GROUP_STAGE)_groups.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/$(GROUP_STAGE)_groups.log; exit 1; }
	python3 scripts/slack_groups.py $(RBE_DIR)/reports/$(GROUP_STAGE)_endpoints.txt > $(RBE_DIR)/reports/$(GROUP_STAGE)_groups.txt
	@cat $(RBE_DIR)/reports/$(GROUP_STAGE)_groups.txt

# ------------------------------------------------------------------------------
# Synchronizer resolution time
# ------------------------------------------------------------------------------

SYNC_STAGE ?= $(FINAL_STAGE)

.PHONY: sync-resolution
sync-resolution: $(RBE_DIR)/$(SYNC_STAGE).odb flow/sync_resolution.tcl
	@mkdir -p $(RBE_DIR)/reports
	env $(COMMON_SETTINGS) SYNC_STAGE=$(SYNC_STAGE) SYNC_OUT=$(RBE_DIR)/reports/sync_resolution.txt \
	    $(LAYOUT_RUN) flow/sync_resolution.tcl > $(LOG_DIR)/sync_resolution.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/sync_resolution.log; exit 1; }
	@grep -h "^sync_resolution:" $(LOG_DIR)/sync_resolution.log
	@cat $(RBE_DIR)/reports/sync_resolution.txt
