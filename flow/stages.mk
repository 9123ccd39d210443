# Flow stages of one level

# Called from the project's Makefile as: make -f flow/stages.mk LEVEL=name stage
LEVEL ?= ingress_port
include tools/tools.mk

export WORK_HOME := $(abspath build/flow/$(LEVEL))
include flow/$(LEVEL)/config.mk
export FLOW_HOME SIGNOFF_HOME

# The checks extract a routed database with the kit's rules and the cut resistances of sign-off's extraction
export EXTRACTION_RULES    = $(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules
export EXTRACTION_CUT_OHMS = V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

results  := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
logs     := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
reports  := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
stamps   := $(WORK_HOME)/stamps
stages   := synth floorplan place cts route eco final abstract
$(shell mkdir -p $(stamps))

# Stock flow, on the router's executable
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(PNR_FLOW_ARGS)

# Settings of each stage, by variable name. A pattern with a % at both ends
# matches any name that contains its middle.
settings_synth     = DESIGN_NAME VERILOG_% SDC_FILE ASAP7_USE_VT DONT_USE_CELLS SYNTH_% OUTLINE_%
settings_floorplan = CORNER% SLOW_% FAST_% PLACE_SITE REMOVE_ABC_BUFFERS %_ROUTING_LAYER PDN_TCL \
                     IO_% %FLOORPLAN% SCAN_% STRIP_% TAPCELL_% MACRO_% OR_SEED DIE_AREA CORE_AREA FOOTPRINT% \
                     PARTITION_% NORTH_STRIP SOUTHWEST_KEEPOUT
settings_place     = PLACE_% GPL_% %GLOBAL_PLACE% %DETAIL_PLACE% %RESIZE% CELL_PAD_% TNS_END_PERCENT
settings_cts       = CTS_% %_CTS_% HOLD_% SETUP_% SKIP_CTS_% CAPTURE_% RESET_LINE_%
settings_route     = %ROUTE% ROUTING_% FASTROUTE_% DETAILED_% %ANTENNA% MIN_CLK_%
settings_eco       = ECO_%
settings_final     = FILL_% %FINAL% GDS_% %DENSITY_FILL%
settings_abstract  = ABSTRACT_% VIEW_%

# Files of each stage, besides the hooks that its settings name and the
# common scripts that those hooks source
files_synth     = $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk flow/common/outline.tcl
files_floorplan = tools/tools.mk flow/common/scan_swap.tcl flow/common/pins.tcl $(WORK_HOME)/outline.mk
files_place     = flow/common/report_stage.tcl flow/common/picture.tcl flow/common/write_def.tcl
files_cts       = $(wildcard flow/$(LEVEL)/port_clocks.tcl flow/$(LEVEL)/reset_lines.tcl flow/$(LEVEL)/lane_ports.tcl)
files_route     =
files_eco       = flow/common/eco_clock.tcl flow/common/eco_timing.tcl flow/common/eco_shift_hold.tcl \
                  flow/common/report_stage.tcl $(SDC_FILE)
files_final     =
files_abstract  = flow/common/abstract.tcl

previous_floorplan = synth
previous_place     = floorplan
previous_cts       = place
previous_route     = cts
previous_eco       = route
previous_final     = $(if $(ECO_INPUT),eco,route)
previous_abstract  = final

# Variables from the caller's environment are left out, and paths are hashed
# relative to the checkout, so that a clone elsewhere reuses the same stages.
# Files are concatenated in the order of their names relative to the checkout,
# since the order of absolute names changes with the checkout's place.
name_matches = $(if $(filter \%%%,$(2)),$(findstring $(subst %,,$(2)),$(1)),$(filter $(2),$(1)))
stage_names = $(sort $(foreach name,$(.VARIABLES),$(if $(filter environment%,$(origin $(name))),,\
	$(if $(strip $(foreach pattern,$(settings_$(1)),$(call name_matches,$(name),$(pattern)))),$(name)))))
stage_settings = $(subst $(CURDIR)/,,$(foreach name,$(call stage_names,$(1)),$(name)=$($(name))))
only_files = $(foreach file,$(1),$(if $(wildcard $(file)/.),,$(file)))
stage_files = $(sort $(subst $(CURDIR)/,,$(files_$(1)) $(call only_files,$(wildcard $(foreach name,$(call stage_names,$(1)),$($(name)))))))

.PHONY: $(stages) force
$(stages): %: $(stamps)/%.done

# Hash a stage's inputs once the stage before it is done, and touch the hash
# only when it changes
$(stamps)/%.hash: force
	@mkdir -p $(stamps)
	$(file >$@.settings,$(call stage_settings,$*))
	@cat $(call stage_files,$*) $@.settings $(if $(previous_$*),$(stamps)/$(previous_$*).hash) \
		| sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL) $*: inputs changed"; fi

$(foreach stage,$(stages),$(if $(previous_$(stage)),\
	$(eval $(stamps)/$(stage).hash: $(stamps)/$(previous_$(stage)).done)\
	$(eval $(stamps)/$(stage).done: $(stamps)/$(previous_$(stage)).done)))

# Synthesis, then the outline from the synthesized area
$(stamps)/synth.done: $(stamps)/synth.hash
	@echo "$(LEVEL) synth: running"
	@mkdir -p $(results) $(logs) $(reports)
	SYNTH_NETLIST=$(results)/1_2_yosys.v SYNTH_REPORTS=$(reports)/synth \
		$(SYNTH_CMD) > $(logs)/1_2_synth.log 2>&1 || { tail -20 $(logs)/1_2_synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(logs)/1_2_synth.log
	cp $(SDC_FILE) $(results)/1_2_yosys.sdc
	$(flow_make) do-1_synth
	RESULTS_DIR=$(results) OUTLINE_FILE=$(WORK_HOME)/outline.mk $(PNR_RUN) flow/common/outline.tcl > $(logs)/1_3_outline.log 2>&1
	@cat $(WORK_HOME)/outline.mk
	touch $@

$(stamps)/floorplan.done: $(stamps)/floorplan.hash
	@echo "$(LEVEL) floorplan: running"
	$(flow_make) do-floorplan
	touch $@

$(stamps)/place.done: $(stamps)/place.hash
	@echo "$(LEVEL) place: running"
	$(flow_make) do-place do-3_6_place_repair_timing
	cp $(results)/3_6_place_repair_timing.odb $(results)/3_place.odb
	$(call stage_reports,3_place)
	touch $@

$(stamps)/cts.done: $(stamps)/cts.hash
	@echo "$(LEVEL) cts: running"
	$(flow_make) do-cts
	$(call stage_reports,4_cts)
	touch $@

$(stamps)/route.done: $(stamps)/route.hash
	@echo "$(LEVEL) route: running"
	$(flow_make) do-route
	$(if $(ECO_INPUT),cp $(results)/5_route.odb $(results)/$(ECO_INPUT))
	$(call stage_reports,5_route)
	touch $@

# Timing ECO on the routed layout, where the level sets ECO_INPUT, the name that the route stage saves its
# database under; the ECO writes 5_route.odb again from it
# Where the level names clock path cells for other thresholds, the ECO's sessions start from the layout with them
ifneq ($(ECO_INPUT),)
eco_start = $(if $(ECO_CLOCK_FAST_CELLS)$(ECO_CLOCK_SLOW_CELLS),5_4_eco_clock.odb,$(ECO_INPUT))
$(stamps)/eco.done: $(stamps)/eco.hash
	@echo "$(LEVEL) eco: running"
	$(if $(ECO_CLOCK_FAST_CELLS)$(ECO_CLOCK_SLOW_CELLS),RESULTS_DIR=$(results) \
		$(PNR_RUN) flow/common/eco_clock.tcl > $(logs)/5_4_eco_clock.log 2>&1 || \
		{ tail -20 $(logs)/5_4_eco_clock.log; exit 1; })
	$(if $(ECO_CLOCK_FAST_CELLS)$(ECO_CLOCK_SLOW_CELLS),@grep -E "^eco: [0-9]" $(logs)/5_4_eco_clock.log)
	$(if $(ECO_SHIFT_HOLD_MARGIN),RESULTS_DIR=$(results) CONSTRAINTS_SDC=$(abspath $(SDC_FILE)) ECO_INPUT=$(eco_start) \
		$(PNR_RUN) flow/common/eco_shift_hold.tcl > $(logs)/5_4_eco_shift.log 2>&1 || \
		{ tail -20 $(logs)/5_4_eco_shift.log; exit 1; })
	$(if $(ECO_SHIFT_HOLD_MARGIN),@grep -E "^eco:" $(logs)/5_4_eco_shift.log)
	RESULTS_DIR=$(results) REPORTS_DIR=$(reports) CONSTRAINTS_SDC=$(abspath $(SDC_FILE)) ECO_INPUT=$(eco_start) \
		$(PNR_RUN) flow/common/eco_timing.tcl > $(logs)/5_4_eco.log 2>&1 || { tail -20 $(logs)/5_4_eco.log; exit 1; }
	@grep -E "^eco:" $(logs)/5_4_eco.log
	$(call stage_reports,5_route)
	touch $@
else
$(stamps)/eco.done: $(stamps)/eco.hash
	@echo "$(LEVEL) eco: none for this level"
	touch $@
endif

$(stamps)/final.done: $(stamps)/final.hash
	@echo "$(LEVEL) final: running"
	$(flow_make) do-finish do-gds
	touch $@

# Views for the top, one session a corner and mode
$(stamps)/abstract.done: $(stamps)/abstract.hash
	@echo "$(LEVEL) abstract: running"
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
		VIEW_CORNER=$(corner) VIEW_LIB_FILES="$(VIEW_LIB_FILES_$(corner))" SDC_FOR_VIEWS=1 SIGNOFF_MODE=$(mode) \
		RESULTS_DIR=$(results) $(PNR_RUN) flow/common/abstract.tcl \
		> $(logs)/7_abstract_$(corner)$(if $(filter-out func,$(mode)),_$(mode)).log 2>&1 &&)) true
	touch $@

# DEF, timing in each mode and a picture of a stage's database
define stage_reports
	RESULTS_DIR=$(results) STAGE=$(1) $(PNR_RUN) flow/common/write_def.tcl > $(logs)/$(1)_def.log 2>&1
	for mode in func shift; do \
		SIGNOFF_MODE=$$mode RESULTS_DIR=$(results) REPORTS_DIR=$(reports) STAGE=$(1) \
			$(PNR_RUN) flow/common/report_stage.tcl > $(logs)/$(1)_$$mode.log 2>&1 || exit 1; \
		grep -E "^(wns|tns|hold)" $(reports)/$(1)_$$mode.rpt; \
	done
	RESULTS_DIR=$(results) REPORTS_DIR=$(reports) STAGE=$(1) $(VIEWER_RUN) flow/common/picture.tcl > $(logs)/$(1)_picture.log 2>&1
endef

# Integration checks of the last built stage, in both modes. CHECK_STAGE
# names another stage's database (5_route, for example). A level whose
# blocks have views of their own for shift mode lists its libraries with
# them in SHIFT_CHECK_LIB_FILES.
databases := synth:1_synth floorplan:2_floorplan place:3_place cts:4_cts route:5_route final:6_final
last_built = $(lastword $(foreach pair,$(databases),$(if $(wildcard $(stamps)/$(firstword $(subst :, ,$(pair))).done),$(lastword $(subst :, ,$(pair))))))
CHECK_STAGE ?= $(last_built)
checks := $(WORK_HOME)/checks

.PHONY: check
check:
	@test -n "$(CHECK_STAGE)" || { echo "$(LEVEL) check: no stage is built"; exit 1; }
	@mkdir -p $(checks)
	@echo "$(LEVEL) check: $(CHECK_STAGE)"
	for mode in func shift; do \
		libs="$(SYNTH_LIB_FILES)"; \
		if [ $$mode = shift ] && [ -n "$(SHIFT_CHECK_LIB_FILES)" ]; then libs="$(SHIFT_CHECK_LIB_FILES)"; fi; \
		SYNTH_LIB_FILES="$$libs" SIGNOFF_MODE=$$mode RESULTS_DIR=$(results) STAGE=$(CHECK_STAGE) \
			CHECK_FILE=$(checks)/$(CHECK_STAGE)_$$mode.chk $(PNR_RUN) flow/common/check_stage.tcl > $(logs)/$(CHECK_STAGE)_check_$$mode.log 2>&1 \
			|| { tail -20 $(logs)/$(CHECK_STAGE)_check_$$mode.log; exit 1; }; \
		cat $(checks)/$(CHECK_STAGE)_$$mode.chk; \
	done

# Clock insertion and skew of the same stage, at each corner
.PHONY: clocks
clocks:
	@test -n "$(CHECK_STAGE)" || { echo "$(LEVEL) clocks: no stage is built"; exit 1; }
	@mkdir -p $(checks)
	$(foreach corner,$(CORNERS),\
		SIGNOFF_MODE=func VIEW_CORNER=$(corner) VIEW_LIB_FILES="$(VIEW_LIB_FILES_$(corner))" RESULTS_DIR=$(results) \
		STAGE=$(CHECK_STAGE) CLOCK_REPORT=$(checks)/$(CHECK_STAGE)_clocks_$(corner).rpt \
		$(PNR_RUN) flow/common/clock_report.tcl > $(logs)/$(CHECK_STAGE)_clocks_$(corner).log 2>&1 &&) true
	@grep -h -E "^(Clock|Latency|Skew|  *[0-9-])" $(checks)/$(CHECK_STAGE)_clocks_*.rpt | head -40
