# Equivalence checks

ifndef EQUIV_LEVEL

# Check a level's last netlist against its RTL as LEVEL.equiv, each level in
# a make of its own that reads the level's settings
.PHONY: $(addsuffix .equiv,$(LEVELS))
$(addsuffix .equiv,$(LEVELS)): %.equiv: | build
	@$(MAKE) --no-print-directory -f tools/equiv.mk EQUIV_LEVEL=$* equiv

else

SHELL := /bin/bash
include tools/tools.mk
export WORK_HOME := $(abspath build/flow/$(EQUIV_LEVEL))
include flow/$(EQUIV_LEVEL)/config.mk

results := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
reports := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# A given netlist can stand in for the last stage's, in a run folder of its own
EQUIV_NETLIST  ?=
EQUIV_RUN      ?= $(EQUIV_LEVEL)
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 840
EQUIV_REMOVED_PORTS ?= scan_out

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with its inputs one folder below
equiv_dir := $(or $(realpath build),$(error no build folder))/equiv/$(EQUIV_RUN)
inputs    := $(equiv_dir)/in

# Stages after synthesis, by the file that each leaves
stage_files := 2_floorplan 3_place 4_cts 5_route 6_final

equiv_libs := $(foreach lib,$(SYNTH_LIB_FILES),$(or $(realpath $(lib)),$(error no library $(lib))))
comma := ,
liberty_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(equiv_libs)))

.PHONY: equiv
equiv:
	@rm -rf $(equiv_dir) && mkdir -p $(inputs)

# Warn of RTL edited after synthesis, since the netlist then lags behind it
	@for file in $(VERILOG_FILES); do \
		[ $$file -nt $(results)/1_2_yosys.v ] && echo "equiv $(EQUIV_LEVEL): warning: $$file is newer than the synthesized netlist"; \
	done; true

# Write the reference from the RTL, without the scan outputs
	@echo "equiv $(EQUIV_LEVEL): reference from the RTL"
	@$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(equiv_libs)) \
		$(addprefix -I ,$(VERILOG_INCLUDE_DIRS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		--threads $(EQUIV_THREADS) --findings $(inputs)/ref.findings -o $(inputs)/ref.v \
		$(VERILOG_FILES) > $(equiv_dir)/ref.log 2>&1 || { tail -20 $(equiv_dir)/ref.log; exit 1; }
	@grep -E "^(x|z|undriven|latch|full_case|parallel_case|stop) " $(inputs)/ref.findings \
		| sed "s/^/equiv $(EQUIV_LEVEL): reference finding: /" || true

# Follow the stages from synthesis while each result is no older than the one
# before, so that a result left from an earlier run ends the walk. Take the
# last stage's netlist, or write one from its database in the router.
	@netlist=$(EQUIV_NETLIST); \
	if [ -z "$$netlist" ]; then \
		file=$(results)/1_2_yosys.v; stage=synth; \
		[ -f $$file ] || { echo "equiv $(EQUIV_LEVEL): no synthesized netlist in $(results)"; exit 1; }; \
		for next in $(stage_files); do \
			found=; \
			for candidate in $(results)/$$next.v $(results)/$$next.odb; do \
				if [ -f $$candidate ] && ! [ $$candidate -ot $$file ]; then found=$$candidate; break; fi; \
			done; \
			[ -n "$$found" ] || break; \
			file=$$found; stage=$$next; \
		done; \
		if [ $${file%.odb} != $$file ]; then \
			echo "equiv $(EQUIV_LEVEL): netlist of $$stage from $$file"; \
			EQUIV_DB=$$file EQUIV_NETLIST=$(inputs)/stage.v \
				$(PNR_EXE) -exit -no_init -threads $(EQUIV_THREADS) tools/equiv/write_netlist.tcl \
				> $(equiv_dir)/netlist.log 2>&1 || { tail -20 $(equiv_dir)/netlist.log; exit 1; }; \
			file=$(inputs)/stage.v; \
		fi; \
		netlist=$$file; \
	fi; \
	echo "equiv $(EQUIV_LEVEL): netlist $$netlist"; \
	python3 tools/equiv/drop_ports.py $$netlist $(inputs)/net.v $(EQUIV_REMOVED_PORTS)

# Copy the synthesis stages, which guide the search
	@cp -r $(reports)/synth/stages $(inputs)/stages

# Write the job from the level's template
	@sed -e "s|@LIBERTY@|$(liberty_list)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv/$(EQUIV_LEVEL).yaml.in > $(equiv_dir)/job.yaml

# Run the check, which passes on exit 0 alone
	@echo "equiv $(EQUIV_LEVEL): checking, for $(EQUIV_BUDGET_S) s at most"
	@cd $(equiv_dir) && { $(EQUIV_EXE) --config job.yaml 2>&1; echo $$? > exit_code; } \
		| tee run.log | sed -u "s/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /equiv $(EQUIV_LEVEL): /"
	@python3 tools/equiv/summary.py $(EQUIV_LEVEL) $(equiv_dir)/report.json || true
	@code=$$(cat $(equiv_dir)/exit_code); \
	if [ "$$code" != 0 ]; then echo "equiv $(EQUIV_LEVEL): FAIL, exit $$code, see $(equiv_dir)/eqcheck.log"; exit 1; fi; \
	echo "equiv $(EQUIV_LEVEL): PASS"

endif
