# Tool commands

# Installed tools
SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= $(shell command -v laypnr)
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck
VIEWER_EXE   ?= openroad
FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff

# Synthesis: the script reads its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD     = $(SYNTH_EXE) $(abspath $(SYNTH_SCRIPT))

# Place and route: the stock flow runs on the router's executable, at its
# higher effort
PNR_EFFORT   ?= high
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE) OR_ARGS="-effort $(PNR_EFFORT)"

# Batch sessions of the router and of the viewer
PNR_RUN       = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit -no_init
