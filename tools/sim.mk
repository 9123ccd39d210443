# Simulation checks on the final netlists

ifndef SIM_EXE
include tools/tools.mk
endif
NUM_CORES ?= 4

SIM_BUILD    := build/sim
SIM_SEED     ?= 1
SIM_LEVELS   := ingress_port ingress_cluster
SIM_CHECKS   := $(foreach level,$(SIM_LEVELS),$(level).scan $(level).xprop)
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Simulator options: netlists run from X in four states, without timing
SIM_GATE_ARGS = -nospecify --timescale 1ns/1ps
SIM_RTL_ARGS  = --timescale 1ns/1ps

# Netlist of a level: the final one, else one written from its last layout
layout_of  = $(lastword $(sort $(filter-out %failed.odb,$(wildcard build/flow/$(1)/results/asap7/$(1)/base/[1-6]_*.odb))))
netlist_of = $(or $(wildcard build/flow/$(1)/results/asap7/$(1)/base/6_final.v),$(SIM_BUILD)/$(1).layout.v)

ingress_port_chains     := 4
ingress_cluster_chains  := 32
ingress_port_netlists    = $(call netlist_of,ingress_port)
ingress_cluster_netlists = $(call netlist_of,ingress_cluster) $(call netlist_of,ingress_port)
ingress_port_models      =
ingress_cluster_models   = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v
ingress_port_rtl         = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ingress_cluster_rtl      = $(ingress_port_rtl) $(ingress_cluster_models)

# Kit cells that the RTL's clock mux wrapper instantiates
RTL_CELL_MODELS = $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(CELL_MODELS)/asap7sc7p5t_OA_RVT_TT_201020.v

.PHONY: sim-checks $(SIM_CHECKS)
.SECONDEXPANSION:

# Run every check, then fail naming each one that failed, so that one miss does not hide the rest
sim-checks:
	@failed=""; \
	for check in $(SIM_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-checks: FAIL$$failed"; exit 1; fi; \
	echo "sim-checks: PASS"

# Give each threshold its own copy of the kit's cell models
$(SIM_BUILD)/cells/models.f: | build
	@mkdir -p $(SIM_BUILD)/cells
	@for vt in R L SL; do \
	  for model in $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	    name=$$(basename $$model | sed "s/RVT/$$vt/"); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SIM_BUILD)/cells/$$name; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS)/empty.v > $(SIM_BUILD)/cells/asap7sc7p5t_EMPTY_$$vt.v; \
	done
	@ls $(abspath $(SIM_BUILD))/cells/asap7sc7p5t_*.v > $@
	@echo "sim: cell models in $(SIM_BUILD)/cells"

# Write a netlist from a layout that has no final one
$(SIM_BUILD)/%.layout.v: | build
	@mkdir -p $(SIM_BUILD)
	@test -n "$(call layout_of,$*)" || { echo "sim: FAIL no layout of $*"; exit 1; }
	LAYOUT=$(call layout_of,$*) NETLIST=$(abspath $@) $(PNR_RUN) tests/write_netlist.tcl

# Trace and shift every chain
$(addsuffix .scan,$(SIM_LEVELS)): %.scan: $(SIM_BUILD)/cells/models.f $$($$*_netlists)
	@mkdir -p $(SIM_BUILD)/$@
	@cp $(SIM_BUILD)/cells/models.f $(SIM_BUILD)/$@/files.f
	@for file in $(abspath $($*_models) $($*_netlists) tests/scan/scan_tb.sv); do echo $$file; done >> $(SIM_BUILD)/$@/files.f
	@trace=0; \
	python3 tests/scan/scan_chains.py --top $* --chains $($*_chains) \
	  --header $(SIM_BUILD)/$@/chains.svh $($*_netlists) || trace=1; \
	cd $(SIM_BUILD)/$@ && $(SIM_EXE) sim -f files.f --top scan_tb $(SIM_GATE_ARGS) +incdir+. \
	  -DDUT=$* $(if $(filter ingress_cluster,$*),-DTOP_LEVEL) --seed $(SIM_SEED) || exit 1; \
	exit $$trace

# Reset from X, on the netlist and on the RTL
$(addsuffix .xprop,$(SIM_LEVELS)): %.xprop: $(SIM_BUILD)/cells/models.f $$($$*_netlists)
	@mkdir -p $(SIM_BUILD)/$@
	@test -f tests/xprop/$*_xprop_tb.sv || { echo "xprop: FAIL no testbench for $*"; exit 1; }
	@cp $(SIM_BUILD)/cells/models.f $(SIM_BUILD)/$@/gate.f
	@for file in $(abspath $($*_models) $($*_netlists) tests/xprop/$*_xprop_tb.sv); do echo $$file; done >> $(SIM_BUILD)/$@/gate.f
	@for file in $(RTL_CELL_MODELS) $(abspath $($*_rtl) tests/xprop/$*_xprop_tb.sv); do echo $$file; done > $(SIM_BUILD)/$@/rtl.f
	@echo "xprop: $* netlist"
	@cd $(SIM_BUILD)/$@ && $(SIM_EXE) sim -f gate.f --top $*_xprop_tb $(SIM_GATE_ARGS) --seed $(SIM_SEED)
	@echo "xprop: $* RTL"
	@cd $(SIM_BUILD)/$@ && $(SIM_EXE) sim -f rtl.f --top $*_xprop_tb $(SIM_RTL_ARGS) --seed $(SIM_SEED)
