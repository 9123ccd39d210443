# Own sign-off scripts

PYTHON ?= python3

# Layouts to judge
SIGNOFF_TOP_RESULTS       ?= build/flow/ingress_cluster/results/asap7/ingress_cluster/base
SIGNOFF_PARTITION_RESULTS ?= build/flow/ingress_port/results/asap7/ingress_port/base
SIGNOFF_SCRIPTS_OUT       ?= build/signoff_scripts

SIGNOFF_TOP_NETLIST       ?= $(SIGNOFF_TOP_RESULTS)/6_final.v
SIGNOFF_TOP_SPEF          ?= $(SIGNOFF_TOP_RESULTS)/6_final.spef
SIGNOFF_TOP_SDC           ?= constraints/ingress_cluster.sdc
SIGNOFF_PARTITION_NETLIST ?= $(SIGNOFF_PARTITION_RESULTS)/6_final.v
SIGNOFF_PARTITION_SPEF    ?= $(SIGNOFF_PARTITION_RESULTS)/6_final.spef
SIGNOFF_PARTITION_SDC     ?= constraints/ingress_port.sdc
SIGNOFF_TOP_DEF           ?= $(SIGNOFF_TOP_RESULTS)/6_final.def
SIGNOFF_PARTITION_DEF    ?= $(SIGNOFF_PARTITION_RESULTS)/6_final.def
SIGNOFF_PARTITION_LEF    ?= $(SIGNOFF_PARTITION_RESULTS)/ingress_port.lef

# Kit and SRAM Liberty of each corner
# The partition is read from its netlist, so its own timing views stay out.
SIGNOFF_LIB_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
signoff_corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(SIGNOFF_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
    $(SIGNOFF_LIB_DIR)/fakeram_256x128.lib $(SIGNOFF_LIB_DIR)/fakeram7_256x256.lib
SIGNOFF_LIBS_SS ?= $(strip $(call signoff_corner_libs,SS))
SIGNOFF_LIBS_FF ?= $(strip $(call signoff_corner_libs,FF))

# The partition's timing views, which the top's own session reads to pick its port budgets' reference registers
SIGNOFF_PARTITION_LIB_SS ?= $(SIGNOFF_PARTITION_RESULTS)/ingress_port_slow.lib
SIGNOFF_PARTITION_LIB_FF ?= $(SIGNOFF_PARTITION_RESULTS)/ingress_port_fast.lib

# Modes, corners and limits, which a run may narrow or tighten
FLAT_MODES    ?= func shift
FLAT_CORNERS  ?= SS FF
FLAT_ARGS     ?=
CLOCK_ARGS    ?=
LANE_ARGS     ?=
SLVT_ARGS     ?=
UTILIZATION_ARGS ?=

SIGNOFF_SCRIPTS := signoff-flat signoff-clocks signoff-lanes signoff-slvt signoff-utilization

.PHONY: signoff-scripts $(SIGNOFF_SCRIPTS)

# Run every script, then fail if any did
signoff-scripts: | build
	@failed=""; \
	for script in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: FAIL$$failed"; exit 1; fi; \
	echo "signoff-scripts: PASS"

signoff-flat: | build
	TOP_NETLIST=$(SIGNOFF_TOP_NETLIST) TOP_SPEF=$(SIGNOFF_TOP_SPEF) TOP_SDC=$(SIGNOFF_TOP_SDC) \
	PARTITION_NETLIST=$(SIGNOFF_PARTITION_NETLIST) PARTITION_SPEF=$(SIGNOFF_PARTITION_SPEF) \
	PARTITION_SDC=$(SIGNOFF_PARTITION_SDC) FLAT_LIBS_SS="$(SIGNOFF_LIBS_SS)" FLAT_LIBS_FF="$(SIGNOFF_LIBS_FF)" \
	FLAT_PARTITION_LIB_SS=$(SIGNOFF_PARTITION_LIB_SS) FLAT_PARTITION_LIB_FF=$(SIGNOFF_PARTITION_LIB_FF) \
	$(PYTHON) scripts/signoff/flat_timing.py --out $(SIGNOFF_SCRIPTS_OUT)/flat \
		--modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" $(FLAT_ARGS)

# The clock and lane reports read the functional sessions of signoff-flat
signoff-clocks: | build
	$(PYTHON) scripts/signoff/clock_tree.py --flat $(SIGNOFF_SCRIPTS_OUT)/flat --out $(SIGNOFF_SCRIPTS_OUT) \
		--corners "$(FLAT_CORNERS)" $(CLOCK_ARGS)

# The lane report is also copied to runs/, with the run and the layouts' commit on its first line
LANE_RUN    ?= $(notdir $(abspath $(SIGNOFF_SCRIPTS_OUT)))
LANE_COMMIT ?= $(shell git rev-parse --short HEAD)
LANE_COPY   ?= runs/lane_budget.rpt

signoff-lanes: | build
	$(PYTHON) scripts/signoff/lane_budget.py --flat $(SIGNOFF_SCRIPTS_OUT)/flat --out $(SIGNOFF_SCRIPTS_OUT) \
		--partition-netlist $(SIGNOFF_PARTITION_NETLIST) --corners "$(FLAT_CORNERS)" \
		--run "$(LANE_RUN)" --commit "$(LANE_COMMIT)" --copy $(LANE_COPY) $(LANE_ARGS)

signoff-slvt: | build
	$(PYTHON) scripts/signoff/slvt_share.py --top-def $(SIGNOFF_TOP_DEF) --partition-def $(SIGNOFF_PARTITION_DEF) \
		--out $(SIGNOFF_SCRIPTS_OUT) $(SLVT_ARGS)

signoff-utilization: | build
	$(PYTHON) scripts/signoff/utilization.py --top-def $(SIGNOFF_TOP_DEF) --partition-def $(SIGNOFF_PARTITION_DEF) \
		--partition-lef $(SIGNOFF_PARTITION_LEF) --out $(SIGNOFF_SCRIPTS_OUT) $(UTILIZATION_ARGS)
