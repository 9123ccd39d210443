# Port partition settings

export DESIGN_NAME     = ingress_port
export DESIGN_NICKNAME = ingress_port
export PLATFORM        = asap7
LEVEL_DIR             := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR           := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR            := $(PROJECT_DIR)/flow/common

# Sources and constraints
# The partition's sources are listed once, in its design description.
DESIGN_JSON         := $(PROJECT_DIR)/designs/ingress_port.json
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON)))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE        = $(PROJECT_DIR)/constraints/ingress_port.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# Corners and thresholds
# The first threshold gives taps, ties and fill; synthesis mixes all three.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The full adder cell is slow at SS, so sums are built from gates.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1*

# Synthesis
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped later.
SYNTH_LIB_DIR              = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export SYNTH_LIB_FILES     = $(call corner_libs,SS)
export SYNTH_DONT_USE      = $(filter-out ICG*,$(DONT_USE_CELLS))
export SYNTH_CLOCK_GATE    = ICGx1_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_BITS = 4
export SYNTH_LEAK_PRICE    = 0.04
export SYNTH_EFFORT        = high
# Aim 5% past the layout's derate, which the placer's wires then use up
export SYNTH_LAYOUT_FIGURES = derate 0.05
export SYNTH_MEMORY_MAX_BITS = 1000000

# Floorplan
# Width is the top's partition pitch: eight outlines and seven channels of
# 10.9 um fill the 812 um core. The height was derived at RTL freeze from the
# synthesized area, grown by scan (1.12) and by tree, hold and repair buffers
# (1.20), at 68%, and that outline (14,086.7 um2) is now a sign-off goal. Later
# RTL grows into it: derived again after the fourth deskew crossing entry, the
# die came out 2.16 um taller (14,285 um2).
export OUTLINE_WIDTH       = 92.016
export OUTLINE_GROWTH      = 1.344
export OUTLINE_UTILIZATION = 0.68
export OUTLINE_MARGIN      = 1.08
export DIE_AREA            = 0 0 92.016 153.09
export CORE_AREA           = 1.08 1.08 90.936 152.01
export PLACE_SITE          = asap7sc7p5t
# The stock floorplan repair runs before any set_dont_use and put 7,650 of the
# barred xp cells in. Only synthesis buffers are removed there instead, and
# timing is repaired after placement.
export REMOVE_ABC_BUFFERS  = 1
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl

# Scan chains, synchronizers kept out
export SCAN_CHAINS         = 4
export SCAN_EXCLUDE        = *.u_sync.chain* u_rx_reset_core_sync.chain*
# The rx flops come last in each chain but one core flop, so that it steps
# from the core tree to the rx tree and back once, through a lockup latch.
export SCAN_LAST_ROOTS     = u_rx_clock_mux.*
export SCAN_LOCKUP_CELL    = DLLx1_ASAP7_75t_R
export SCAN_OUT_BUFFER     = BUFx4f_ASAP7_75t_R

# Lane capture strip, where LANE stands for the lane number
export STRIP_INSTANCES     = u_aligner.g_lane*LANE*.u_lane.capture*
export STRIP_DENSITY       = 0.60

# Placement
# Timing is repaired once after detailed placement, ahead of the tree.
export PLACE_DENSITY       = 0.62
export TNS_END_PERCENT     = 100
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl

# Clock tree
# The lane capture registers get their own first branch of the rx tree.
export PRE_CTS_TCL         = $(LEVEL_DIR)/cts.tcl
export CAPTURE_INSTANCES   = u_aligner.g_lane*.u_lane.capture*
export CAPTURE_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# Strong SLVT buffers keep the core_clk tree short, toward the 180 ps share
# of the insertion cap that the partition has.
export CTS_BUF_LIST        = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(COMMON_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN   = 15
export SETUP_SLACK_MARGIN  = 0

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Views, one corner a session
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))
export VIEW_CORNERS        = slow typical fast
# The functional views serve the top's layout and sign-off; the shift views, the top's own checks in shift mode
export VIEW_MODES          = func shift
export VIEW_LIB_FILES_slow = $(call corner_libs,SS)
export VIEW_LIB_FILES_typical = $(call corner_libs,TT)
export VIEW_LIB_FILES_fast = $(call corner_libs,FF)

# Run
export NUM_CORES           = 8
export OR_SEED             = 1
export SKIP_REPORT_METRICS = 1
