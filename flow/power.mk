# ------------------------------------------------------------------------------
# power.mk    Power by group from gate-level bench activity
# ------------------------------------------------------------------------------

POWER_DIR      := $(RBE_DIR)/power
POWER_NETLIST  ?= $(RBE_DIR)/final.v
POWER_SPEF     ?= $(VIEW_DIR)/rbe_SS.spef
POWER_CORNER   := SS
POWER_TEST     ?= +test=workload
POWER_PERIOD   ?= 0.666
POWER_THREADS  ?= 2
POWER_LIMITS   ?= signoff/rbe.limits.toml
POWER_SIGNOFF  ?= $(BUILD)/signoff/rbe/report.json

# Idle window of the workload run: after the CHAIN write and its read-back,
# while the bench waits 20 pclk cycles before the first weight beat
POWER_IDLE_FROM_NS ?= 250
POWER_IDLE_TO_NS   ?= 400

# Idle limit of release 1.4, stated macro power included (estimate)
POWER_IDLE_MAX_MW  ?= 38

POWER_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(POWER_CORNER)_nldm_*.lib*)))
POWER_MODELS  = sim/asap7_cells.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v

# ------------------------------------------------------------------------------
# Gate-level bench
# ------------------------------------------------------------------------------

# The layout is never rebuilt from here, so the netlist and parasitics are
# checked, not made.
.PHONY: power-inputs
power-inputs:
	@for file in $(POWER_NETLIST) $(POWER_SPEF); do \
	  test -f $$file || { echo "power: $$file missing, build the layout and views first"; exit 1; }; done

$(POWER_DIR)/cells.v: scripts/liberty_models.py | power-inputs
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/liberty_models.py --netlist $(POWER_NETLIST) --out $@ \
	    --models sim/asap7_cells.v $(POWER_LIBERTY)

# A trace depth of two gives every net of rbe by its netlist name, and most of
# them begin with an underscore, which Verilator leaves out unless told.
$(POWER_DIR)/obj/Vrbe_tb: $(POWER_DIR)/cells.v $(POWER_MODELS) tb/rbe_tb.sv flow/power_trace.cpp
	@mkdir -p $(POWER_DIR)
	verilator --cc --exe --build --timing --trace-saif --trace-underscore --trace-depth 2 -j $(POWER_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  --top-module rbe_tb -Mdir $(POWER_DIR)/obj --output-split 20000 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(POWER_MODELS) $(POWER_DIR)/cells.v $(POWER_NETLIST) tb/rbe_tb.sv flow/power_trace.cpp \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -30 $(POWER_DIR)/build.log; exit 1; }

# ------------------------------------------------------------------------------
# Power of one window
# ------------------------------------------------------------------------------

POWER_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) TIMING_CORNER=$(POWER_CORNER) TIMING_NETLIST=$(POWER_NETLIST) \
                 TIMING_SPEF=$(POWER_SPEF) POWER_SDC=constraints/rbe_func.sdc POWER_GROUPS=$(POWER_DIR)/groups.txt

# Groups by instance, from a session with the clocks defined
$(POWER_DIR)/groups.txt: flow/power.tcl flow/timing_load.tcl | power-inputs
	@mkdir -p $(@D)
	env $(POWER_SETTINGS) POWER_STEP=groups $(STA_RUN) -no_splash -exit flow/power.tcl \
	    > $(POWER_DIR)/groups_sta.log 2>&1 || { tail -20 $(POWER_DIR)/groups_sta.log; rm -f $@; exit 1; }
	@grep -h "^power:" $(POWER_DIR)/groups_sta.log

# power_window NAME FROM_NS TO_NS ACTIVITY_CHECKS POWER_CHECKS. Both runs
# start at 0 ns, and the window is what the second adds to the first.
define power_window
$(POWER_DIR)/$(1)_to_%.saif: $(POWER_DIR)/obj/Vrbe_tb
	$(POWER_DIR)/obj/Vrbe_tb $(POWER_TEST) +period_ns=$(POWER_PERIOD) +verilator+seed+1 \
	    +saif=$$@ +from_ns=0 +to_ns=$$* > $$(@:.saif=.log) 2>&1 || { tail -20 $$(@:.saif=.log); rm -f $$@; exit 1; }
	@grep -h "^power_trace:\|BENCH" $$(@:.saif=.log)

$(POWER_DIR)/$(1)_activity.tcl: $(POWER_DIR)/$(1)_to_$(2).saif $(POWER_DIR)/$(1)_to_$(3).saif scripts/power_activity.py
	$(PYTHON_EXE) scripts/power_activity.py --before-saif $$< --before-log $$(<:.saif=.log) \
	    --saif $$(word 2,$$^) --log $$(basename $$(word 2,$$^)).log \
	    --netlist $(POWER_NETLIST) --period $(POWER_PERIOD) $(4) --out $$@

.PHONY: power-$(1)
power-$(1): $(POWER_DIR)/$(1)_activity.tcl $(POWER_DIR)/groups.txt scripts/power_groups.py
	env $(POWER_SETTINGS) POWER_STEP=power POWER_ACTIVITY=$$< POWER_REPORT=$(POWER_DIR)/$(1)_power.txt \
	    $(STA_RUN) -no_splash -exit flow/power.tcl > $(POWER_DIR)/$(1)_sta.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$(1)_sta.log; exit 1; }
	$(PYTHON_EXE) scripts/power_groups.py --report $(POWER_DIR)/$(1)_power.txt --netlist $(POWER_NETLIST) \
	    --limits $(POWER_LIMITS) --label "$(1), $(POWER_TEST), $(2) to $(3) ns, $(POWER_CORNER)" $(5)
endef

# The whole workload run, as the sign-off's power check takes it (an end past
# the run's finish), and the idle window, which must hold clock edges and no
# transfer
$(eval $(call power_window,workload,0,100000,,--signoff $(POWER_SIGNOFF) --tolerance 1))
$(eval $(call power_window,idle,$(POWER_IDLE_FROM_NS),$(POWER_IDLE_TO_NS),--idle,--max-mw $(POWER_IDLE_MAX_MW)))
