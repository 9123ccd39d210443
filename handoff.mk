# Hand-off views of both levels

ifndef PNR_RUN
include tools/tools.mk
endif
PYTHON_EXE ?= python3

# Layouts to hand off
HANDOFF_TOP_RESULTS       ?= build/flow/ingress_cluster/results/asap7/ingress_cluster/base
HANDOFF_PARTITION_RESULTS ?= build/flow/ingress_port/results/asap7/ingress_port/base
HANDOFF_OUT               ?= build/handoff
HANDOFF_THREADS           ?= 2
# OpenROAD's static timer reads the views back without a technology
HANDOFF_TIMER             ?= sta -no_splash -no_init -exit

HANDOFF_LEVELS  := ingress_port ingress_cluster
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

handoff_results_ingress_port    = $(HANDOFF_PARTITION_RESULTS)
handoff_results_ingress_cluster = $(HANDOFF_TOP_RESULTS)

# Kit and SRAM libraries of a corner, with the partition's own model at the top
handoff_libs = $(call signoff_corner_libs,$(2)) \
    $(if $(filter ingress_cluster,$(1)),$(HANDOFF_OUT)/ingress_port/ingress_port_$(2)_$(3).lib)

# Extraction as sign-off runs it. The kit has one RC model, which every corner takes.
HANDOFF_RC_RULES  ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RC_MODEL_SS ?= 0
HANDOFF_RC_MODEL_TT ?= 0
HANDOFF_RC_MODEL_FF ?= 0
HANDOFF_CUT_OHMS  ?= V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
HANDOFF_KIT_LEFS  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
handoff_lefs_ingress_port    = $(HANDOFF_KIT_LEFS)
handoff_lefs_ingress_cluster = $(HANDOFF_KIT_LEFS) $(HANDOFF_PARTITION_RESULTS)/ingress_port.lef

# Cells that the top's GDS must place. The kit has no layout of its SRAMs,
# so the flow's merge leaves them empty, and the read-back accepts that.
handoff_cells_ingress_port    =
handoff_cells_ingress_cluster = ingress_port fakeram_256x128 fakeram7_256x256
handoff_empty_cells           = fakeram_256x128 fakeram7_256x256

handoff_views = $(addprefix $(HANDOFF_OUT)/$(1)/$(1),.gds .lef .v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(corner)_$(mode).lib)) \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# Timer sessions of the read-back: each Liberty alone, a corner's SPEF each, a mode's SDC each
handoff_checks = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),liberty_$(corner)_$(mode))) \
    $(addprefix spef_,$(HANDOFF_CORNERS)) $(addprefix sdc_,$(HANDOFF_MODES))

.PHONY: handoff handoff-views handoff-check $(addprefix handoff-check-,$(HANDOFF_LEVELS))

handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-check

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

handoff-check: $(addprefix handoff-check-,$(HANDOFF_LEVELS))

$(HANDOFF_OUT)/%: NUM_CORES = $(HANDOFF_THREADS)

define handoff_level
$(1)_out := $(HANDOFF_OUT)/$(1)

# Copy the final GDS and netlist
$$($(1)_out)/$(1).gds: $(handoff_results_$(1))/6_final.gds
	@mkdir -p $$(@D)/logs
	cp $$< $$@
$$($(1)_out)/$(1).v: $(handoff_results_$(1))/6_final.v
	@mkdir -p $$(@D)/logs
	cp $$< $$@

# Write the abstract
$$($(1)_out)/$(1).lef: $(handoff_results_$(1))/6_final.odb flow/common/handoff_lef.tcl
	@mkdir -p $$(@D)/logs
	@echo "handoff: $(1) abstract"
	HANDOFF_ODB=$$< HANDOFF_LEF=$$@ $$(PNR_RUN) flow/common/handoff_lef.tcl > $$(@D)/logs/lef.log 2>&1 \
		|| { tail -20 $$(@D)/logs/lef.log; exit 1; }

# Extract each corner from the routed DEF
$$($(1)_out)/$(1)_%.spef: $(handoff_results_$(1))/6_final.def flow/common/handoff_spef.tcl
	@mkdir -p $$(@D)/logs
	@echo "handoff: $(1) parasitics at $$*"
	HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$$* HANDOFF_DEF=$$< HANDOFF_LEFS="$(handoff_lefs_$(1))" \
	HANDOFF_CUT_OHMS="$(HANDOFF_CUT_OHMS)" HANDOFF_RC_MODEL=$$(HANDOFF_RC_MODEL_$$*) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	HANDOFF_SPEF=$$@.part /usr/bin/time -v -o $$(@D)/logs/spef_$$*.time \
		env $$(VIEWER_RUN) -threads $(HANDOFF_THREADS) flow/common/handoff_spef.tcl > $$(@D)/logs/spef_$$*.log 2>&1 \
		|| { tail -20 $$(@D)/logs/spef_$$*.log; exit 1; }
	mv $$@.part $$@

# Write each mode's constraints at the slow corner
$$($(1)_out)/$(1)_%.sdc: $$($(1)_out)/$(1)_SS.spef constraints/$(1).sdc flow/common/handoff_sdc.tcl \
		$(call handoff_libs,$(1),SS,func)
	@echo "handoff: $(1) constraints, $$* mode"
	HANDOFF_DESIGN=$(1) SIGNOFF_MODE=$$* HANDOFF_LIBS="$(call handoff_libs,$(1),SS,func)" \
	HANDOFF_ODB=$(handoff_results_$(1))/6_final.odb HANDOFF_SPEF=$$< HANDOFF_SDC=constraints/$(1).sdc \
	HANDOFF_OUT_SDC=$$@ $$(PNR_RUN) flow/common/handoff_sdc.tcl > $$(@D)/logs/sdc_$$*.log 2>&1 \
		|| { tail -20 $$(@D)/logs/sdc_$$*.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Timing models, one session a corner and mode
define handoff_model
$(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).lib: $(HANDOFF_OUT)/$(1)/$(1)_$(2).spef $(handoff_results_$(1))/6_final.odb \
		constraints/$(1).sdc flow/common/handoff_liberty.tcl $(call handoff_libs,$(1),$(2),$(3))
	@echo "handoff: $(1) model, $(3) mode at $(2)"
	HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) SIGNOFF_MODE=$(3) SDC_FOR_VIEWS=1 \
	HANDOFF_LIBS="$(call handoff_libs,$(1),$(2),$(3))" HANDOFF_ODB=$(handoff_results_$(1))/6_final.odb \
	HANDOFF_SPEF=$$< HANDOFF_SDC=constraints/$(1).sdc HANDOFF_WORK=$$(@D)/logs HANDOFF_LIB=$$@.part \
		/usr/bin/time -v -o $$(@D)/logs/lib_$(2)_$(3).time \
		$$(PNR_RUN) flow/common/handoff_liberty.tcl > $$(@D)/logs/lib_$(2)_$(3).log 2>&1 \
		|| { tail -20 $$(@D)/logs/lib_$(2)_$(3).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_model,$(level),$(corner),$(mode))))))

# Read every view back, then judge the sessions and the layouts
define handoff_readback
handoff-check-$(1): $(addprefix handoff-readback-$(1)-,$(handoff_checks))
	$(PYTHON_EXE) scripts/handoff/readback.py --level $(1) --gds $(HANDOFF_OUT)/$(1)/$(1).gds \
		--lef $(HANDOFF_OUT)/$(1)/$(1).lef --expect "$(handoff_cells_$(1))" --empty "$(handoff_empty_cells)" \
		--logs "$(foreach check,$(handoff_checks),$(HANDOFF_OUT)/$(1)/logs/readback_$(check).log)" \
		--report $(HANDOFF_OUT)/$(1)/readback.rpt
endef

# One session of the read-back. A failed session still leaves its log, which
# the report judges.
define handoff_session
.PHONY: handoff-readback-$(1)-$(2)
handoff-readback-$(1)-$(2):
	@mkdir -p $(HANDOFF_OUT)/$(1)/logs
	@echo "handoff: $(1) read-back, $(2)"
	HANDOFF_DESIGN=$(1) $(3) $(HANDOFF_TIMER) -threads $(HANDOFF_THREADS) flow/common/handoff_readback.tcl \
		> $(HANDOFF_OUT)/$(1)/logs/readback_$(2).log 2>&1; echo "exit $$$$?" >> $(HANDOFF_OUT)/$(1)/logs/readback_$(2).log
endef

handoff_liberty_session = READBACK_LIBERTY=$(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).lib
handoff_spef_session = READBACK_LIBS="$(call handoff_libs,$(1),$(2),func)" READBACK_NETLIST=$(HANDOFF_OUT)/$(1)/$(1).v \
    READBACK_SPEF=$(HANDOFF_OUT)/$(1)/$(1)_$(2).spef
handoff_sdc_session = READBACK_LIBS="$(call handoff_libs,$(1),SS,func)" READBACK_NETLIST=$(HANDOFF_OUT)/$(1)/$(1).v \
    READBACK_SDC=$(HANDOFF_OUT)/$(1)/$(1)_$(2).sdc

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_readback,$(level)))\
    $(foreach corner,$(HANDOFF_CORNERS),\
        $(eval $(call handoff_session,$(level),spef_$(corner),$(call handoff_spef_session,$(level),$(corner))))\
        $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_session,$(level),liberty_$(corner)_$(mode),\
            $(call handoff_liberty_session,$(level),$(corner),$(mode))))))\
    $(foreach mode,$(HANDOFF_MODES),\
        $(eval $(call handoff_session,$(level),sdc_$(mode),$(call handoff_sdc_session,$(level),$(mode))))))
