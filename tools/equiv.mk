# ------------------------------------------------------------------------------
# equiv.mk    Equivalence of the layout netlist with the RTL by eqcheck
# ------------------------------------------------------------------------------

EQUIV_TOOL    ?= eqcheck

# tools.mk sets the synthesis folder too, but is read after this file, whose
# prerequisites need it now
SYNTH_DIR     ?= $(BUILD)/rbe/synth
EQUIV_STAGE   ?= final
EQUIV_LAYOUT  ?= $(BUILD)/rbe
EQUIV_NETLIST  = $(EQUIV_LAYOUT)/$(EQUIV_STAGE).v
EQUIV_SOURCE   = $(EQUIV_LAYOUT)/$(EQUIV_STAGE)$(if $(filter final,$(EQUIV_STAGE)),.def,$(if $(filter synth/%,$(EQUIV_STAGE)),.v,.odb))
EQUIV_DIR      = $(EQUIV_LAYOUT)/equiv_$(EQUIV_STAGE)
EQUIV_WALL_S  ?= 3600

# Slow libraries as synthesis reads them, the macros last
EQUIV_LIBS = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                 OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib, \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

comma := ,
empty :=
space := $(empty) $(empty)

# eqcheck refuses inputs in its working folder and paths through a link, so
# it runs in the real folder with its inputs one folder below. The scan
# outputs leave both designs, and scan_en is held low: the proof covers the
# functional mode. Both clocks are listed and the pulse rule is off, since it
# cannot judge several clocks. No reset is named, so every power-up state of
# the layout has to act as one of the RTL.
#
# Another layout folder, synthesis folder and RTL can be named
# (EQUIV_LAYOUT, SYNTH_DIR and RTL_FILES), and another synthesis's stages can
# join the hints (EQUIV_EXTRA_HINTS), as the release 1.2 ECO did.
#
# The stage's database (or the synthesized netlist) is a prerequisite, so
# that its stamps rebuild a layout older than the RTL, whose netlist would
# fail at the first changed register as if the layout were at fault. The RTL
# can also change while the layout runs, so it is checked again against what
# synthesis read.
.PHONY: equiv
equiv: $(EQUIV_SOURCE) $(SYNTH_DIR)/rbe.v
	@test -f $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST) from $(EQUIV_SOURCE)"; exit 1; }
	@{ $(SYNTH_TOOL) --version; sha256sum $(SYNTH_INPUTS); } | sha256sum | cmp -s - $(SYNTH_DIR)/inputs.sha \
	    || { echo "equiv: the RTL or the synthesis script changed after synthesis, so the layout is stale"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH_TOOL) ref --top rbe $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs/netlist.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	$(foreach hint,$(EQUIV_EXTRA_HINTS),cp -r $(hint) $(EQUIV_DIR)/inputs/hints_$(notdir $(patsubst %/,%,$(dir $(hint))));)
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'rbe'"; \
	  echo "verilog_design2_top: 'rbe'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages'$(foreach hint,$(EQUIV_EXTRA_HINTS),$(comma) 'inputs/hints_$(notdir $(patsubst %/,%,$(dir $(hint))))')]"; \
	  echo "threads: $(LAYOUT_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -15 equiv.log; \
	    if [ $$status -ne 0 ]; then echo "equiv: $(EQUIV_STAGE) netlist not proved equal to the RTL (exit $$status)"; exit 1; fi
	@echo "equiv: $(EQUIV_STAGE) netlist proved equal to the RTL"
