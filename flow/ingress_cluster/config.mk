# Ingress cluster top settings

export DESIGN_NAME     = ingress_cluster
export DESIGN_NICKNAME = ingress_cluster
export PLATFORM        = asap7
LEVEL_DIR             := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR           := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR            := $(PROJECT_DIR)/flow/common
PLATFORM_VIEWS        := $(FLOW_HOME)/platforms/asap7

# Sources and constraints
# The partition is a hardened block here, so its RTL stays out and its Liberty stands in.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ingress_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/ingress_pkg.sv $(PROJECT_DIR)/rtl/ingress_port.sv,\
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE        = $(PROJECT_DIR)/constraints/ingress_cluster.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# Partition views
# The partition's own abstract and timing views are used once its flow has written them. Before that, a
# provisional abstract in the build folder serves the floorplan: a LEF written from the partition's placed
# database, or from its ports and planned outline by partition_abstract.py, which also writes the Liberty.
PARTITION_RESULTS     ?= $(PROJECT_DIR)/build/flow/ingress_port/results/asap7/ingress_port/base
PARTITION_PROVISIONAL ?= $(PROJECT_DIR)/build/flow/ingress_cluster/abstract
export PARTITION_LEF  ?= $(firstword $(wildcard $(PARTITION_RESULTS)/ingress_port.lef) \
                                     $(PARTITION_PROVISIONAL)/ingress_port.lef)
export PARTITION_LIB_SLOW ?= $(firstword $(wildcard $(PARTITION_RESULTS)/ingress_port_slow.lib) \
                                         $(PARTITION_PROVISIONAL)/ingress_port.lib)
export PARTITION_LIB_FAST ?= $(firstword $(wildcard $(PARTITION_RESULTS)/ingress_port_fast.lib) \
                                         $(PARTITION_PROVISIONAL)/ingress_port.lib)
# The integration checks time shift mode with the partition's shift view, where its lane pins are timed
# against scan_clk at its core_clk pin; the functional view times them against rx_clk, which shift mode stops.
# Once the partition's own views are used, a missing shift view fails the check; the provisional views have none.
SHIFT_CHECK_LIB_FILES  = $(if $(findstring $(PARTITION_RESULTS)/,$(PARTITION_LIB_SLOW)),\
                           $(filter-out $(PARTITION_LIB_SLOW),$(SYNTH_LIB_FILES)) $(PARTITION_RESULTS)/ingress_port_slow_shift.lib)

# SRAMs
SRAMS                  = fakeram_256x128 fakeram7_256x256
SRAM_LIBS              = $(foreach sram,$(SRAMS),$(PLATFORM_VIEWS)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_VIEWS)/lef/$(sram).lef) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PARTITION_LIB_SLOW)
export ADDITIONAL_GDS  = $(wildcard $(PARTITION_RESULTS)/6_final.gds)

# Corners and thresholds
# The first threshold gives taps, ties and fill.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_LIB_FAST)
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
# Macros' Liberty goes last, since the first file sets the time unit.
SYNTH_LIB_DIR              = $(PLATFORM_VIEWS)/lib/NLDM
export SYNTH_LIB_FILES     = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                               $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
                             $(ADDITIONAL_LIBS)
export SYNTH_DONT_USE      = $(filter-out ICG*,$(DONT_USE_CELLS))
export SYNTH_CLOCK_GATE    = ICGx1_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_BITS = 4
export SYNTH_LEAK_PRICE    = 0.04
export SYNTH_EFFORT        = high
export SYNTH_LAYOUT_FIGURES = derate 0.05
export SYNTH_MEMORY_MAX_BITS = 1000000

# Outline
# The core is derived from instance area at 62%. The partitions take 8 x 92.016 x 153.36 = 112,892 um2, the route
# SRAMs 16 x 1,404 = 22,472 um2 and the packet SRAMs 16 x 2,793 = 44,688 um2. The top's own cells took 20,880 um2
# on the last routed layout, 2,900 um2 of it in hold buffers between the two clock trees; with the trees
# balanced, 18,500 um2 is allowed. That is 198,552 um2 over 0.62, or 320,245 um2, so a core of
# 810.432 x 395.01 um. The partition row takes 8 x 92.016 + 7 x 4.32 = 766.4 um of the width, which leaves
# 22 um at each end, just clear of the 20 um southwest corner, so that the height goes to the band between the
# route SRAM row and the partitions (64.5 um). The north strip of 4.32 um above the row holds the buffers of the
# lane and credit pins.
export DIE_AREA            = 0 0 812.592 397.17
export CORE_AREA           = 1.08 1.08 811.512 396.09
# The common outline step runs at every level and reports the outline that the synthesized area would give.
export OUTLINE_WIDTH       = 812.592
export OUTLINE_GROWTH      = 1.344
export OUTLINE_UTILIZATION = 0.62
export OUTLINE_MARGIN      = 1.08
export PLACE_SITE          = asap7sc7p5t
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export FOOTPRINT_TCL       = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export MACRO_ROW_GAP       = 4.32
export MACRO_PAIR_GAP      = 1.08
export PARTITION_CHANNEL   = 4.32
export NORTH_STRIP         = 4.32
export SOUTHWEST_KEEPOUT   = 20 40
# Region of the core reset synchronizer at the centre of the middle band, and height of the regions at the foot
# of each packet SRAM channel that hold the pin-side skid buffers, in um
export FLOORPLAN_RESET_REGION = 20 20
export FLOORPLAN_SKID_HEIGHT  = 16.2
# Height of the strips under the partitions that hold the partition-side skid buffers, in um
export FLOORPLAN_PARTITION_SKID_HEIGHT = 8.64

# Scan
# The top's flops become scan flops after the floorplan. The reset synchronizers keep their asynchronous reset
# and stay plain, out of the chains. So does the cfg_clk divider: clocked from the trunk ahead of the tree, it
# launched 290 ps before its neighbour's clock in the chain, past what hold repair padded, and in shift the
# cfg_clk mux takes scan_clk in its place.
export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/scan_swap.tcl
export SCAN_CHAINS         = 32
export SCAN_LOCKUP_CELL    = DLLx1_ASAP7_75t_R
export SCAN_OUT_BUFFER     = BUFx4f_ASAP7_75t_R
export SCAN_EXCLUDE        = u_core_reset.chain* u_cfg_reset.chain* u_cfg_divider.*

# Placement
export PLACE_DENSITY       = 0.60
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl

# Clock tree
# The hook builds the core_clk trunk and both trees, so the stock step keeps them.
export PRE_CTS_TCL         = $(LEVEL_DIR)/cts.tcl
export CTS_TRUNK_BUFFER    = BUFx16f_ASAP7_75t_SL
# The trunk routes on the top two layers
export CTS_TRUNK_LAYERS    = M6-M7
# Trunk buffers stand at equal steps of at most CTS_TRUNK_SPACING um. By the flow's estimate at SS a step of
# 105 um takes 40 ps and one of 90 um 36 ps, so the longer step is slightly faster per um and saves a buffer.
export CTS_TRUNK_SPACING   = 120
# The partition drop's root hangs that many trunk stages ahead of the tap.
export CTS_DROP_LEAD       = 1
export CTS_TREE_SCRIPT     = $(PROJECT_DIR)/tools/cts_tree.tcl
export CTS_MAX_SKEW        = 40
# At the libraries' own slew aim of 33 ps the tree below the tap took 540 ps; at 70 ps it takes 300 to 340 ps.
export CTS_MAX_SLEW        = 70
export CTS_SRAM_BUFFER     = BUFx12f_ASAP7_75t_SL
# cfg_clk starts at the divider, clocked that many trunk stages ahead of the tap.
export CTS_DIVIDER_LEAD    = 1
# The divider drives the cfg_clk mux through an inverter of its own and its other loads through a buffer
export CTS_DIVIDER_INVERTER = INVx4_ASAP7_75t_SL
export CTS_DIVIDER_BUFFER  = BUFx4f_ASAP7_75t_SL
export CTS_SCAN_DELAY_CELL = HB4xp67_ASAP7_75t_SL
export CTS_SCAN_DELAY_STAGES = 3
# Rounds in which an SRAM clocked after the registers' median moves one tree level up
export CTS_SRAM_ROUNDS     = 1
# Port registers clocked more than CTS_PORT_WINDOW ps before their mean get a delay cell in each round, one for
# every CTS_PORT_LOADS of them on a leaf
export CTS_PORT_WINDOW     = 20
export CTS_PORT_ROUNDS     = 3
export CTS_PORT_CELL       = BUFx4f_ASAP7_75t_SL
export CTS_PORT_LOADS      = 8
# Egress capture registers are clocked CTS_CAPTURE_OFFSET ps before the tree's mean at the slow corner, from a
# buffer of their own per port, led by a head buffer from the tree net within CTS_CAPTURE_RADIUS um that comes
# nearest. A feed's estimate is its arrival, CTS_CAPTURE_PS_PER_UM for each um to the registers and
# CTS_CAPTURE_STAGE ps, which the second round replaces by what the first measured.
# At 75 ps the capture registers of two ports came first of all core_clk sinks at SS (520.8 ps, against the
# route SRAMs at 528.8 ps and the latest partition flops at 641.4 ps), and the skew across both levels read
# 120.6 ps against 120 ps (run scripts_s9i); at 60 ps they come after the SRAMs, and the ECO's hold pads make up
# the difference at FF.
export CTS_CAPTURE_OFFSET  = 60
export CTS_CAPTURE_RADIUS  = 200
export CTS_CAPTURE_PS_PER_UM = 0.15
export CTS_CAPTURE_HEAD    = BUFx12f_ASAP7_75t_SL
export CTS_CAPTURE_BUFFER  = BUFx6f_ASAP7_75t_SL
export CTS_CAPTURE_STAGE   = 45
export CTS_CAPTURE_ROUNDS  = 2
# Lane start and marker ports drive their partition pins through one CTS_LANE_FLAG_BUFFER each
export CTS_LANE_FLAG_PORTS  = rx*_lane_start* rx*_lane_marker*
export CTS_LANE_FLAG_BUFFER = BUFx3_ASAP7_75t_SL
# Reset pins reach their synchronizers through lines of strong buffers, one every RESET_LINE_SPACING um
export RESET_LINE_PORTS    = rst_n cfg_rst_n
export RESET_LINE_BUFFER   = BUFx12f_ASAP7_75t_R
export RESET_LINE_SPACING  = 90
export CTS_ARGS            = -keep_tree -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(COMMON_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN   = 15
# Repair after the tree and after global routing aims 20 ps past its estimate. Aimed at zero, it left the
# lookup paths 83 ps short before the ECO and 31.8 ps short at sign-off, and the ECO's extraction read them
# 10 ps better than sign-off did.
export SETUP_SLACK_MARGIN  = 20

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Run
export NUM_CORES           = 8
export OR_SEED             = 1
export SKIP_REPORT_METRICS = 1

# Timing ECO
# After routing, one round extracts the layout as sign-off does and trims or adds hold padding at the egress
# capture registers, against both corners.
# The flow's estimates after the tree and after global routing put the egress capture registers up to 100 ps
# away from sign-off's arrival against the tree's mean, so their hold padding left setup 33 ps short.
ECO_KIT_LIBS = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                 $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))
export ECO_INPUT           = 5_route_flow.odb
export ECO_LIBS_SLOW       = $(call ECO_KIT_LIBS,SS) $(SRAM_LIBS) $(PARTITION_LIB_SLOW)
export ECO_LIBS_FAST       = $(call ECO_KIT_LIBS,FF) $(SRAM_LIBS) $(PARTITION_LIB_FAST)
export ECO_RC_RULES        = $(PLATFORM_VIEWS)/rcx_patterns.rules
export ECO_CUT_OHMS        = V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
export ECO_SETUP_MARGIN    = 4
export ECO_HOLD_MARGIN     = 6
export ECO_FILL_CELLS      = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
                               $(cell)_ASAP7_75t_$(vt)))
export ECO_CAPTURE_PINS    = u_channel*.u_read_pin_skid.capture_*/D u_channel*.u_desc_pin_skid.ready_capture*/D
# Input ports that the ECO buffers again where their net reaches logic directly
export ECO_PORT_PATTERNS   = axi_* eg*
export ECO_PORT_BUFFER     = BUFx4f_ASAP7_75t_SL
export ECO_HOLD_CELLS      = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
export ECO_HOLD_PADS_MAX   = 3
# Endpoints short of ECO_SHIFT_HOLD_MARGIN ps of hold in shift get up to ECO_SHIFT_PADS_MAX pads, each the first
# of ECO_SHIFT_PAD_CELLS whose measured delay at SS func setup can give
# A fixed bound of 35 ps a pad at SS left u_config.ar_wait at -0.3 ps of shift hold with 28.7 ps of func setup
# (sign-off: -2.2 ps at FF), where a pad of about 20 ps served.
export ECO_SHIFT_HOLD_MARGIN = 5
# Four pads left the AXI address inputs up to 28.4 ps short of shift hold with over 200 ps of func setup to
# spare, so up to eight go on.
export ECO_SHIFT_PADS_MAX  = 8
export ECO_SHIFT_PAD_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
# The shift session also lists the endpoints within ECO_SHIFT_LIST_MARGIN ps of hold, which setup recovery keeps
export ECO_SHIFT_LIST_MARGIN = 80
# Port registers clocked more than ECO_PORT_LATE ps after their clock's mean at SS or FF (in the session's
# derated arrivals, whose distances from the mean run about 16% above sign-off's at SS) take their clock one stage
# higher; sign-off allows 32 ps.
# The fast corner's distance is its early arrival's times ECO_PORT_FAST_SCALE: over the 2,160 core_clk port
# registers of the final layout of run top_s11a, sign-off's distance from the mean at FF was 1.155 times the
# session's early one (and at SS 0.86 times its late one), and sign-off's mean at FF lay about 4 ps earlier, so
# 25 ps here is about 29 ps at sign-off. The step runs ECO_PORT_PASSES times, each pass routed and extracted
# before the next, since moves load the nets ahead of them and make their neighbours later.
export ECO_PORT_LATE       = 25
export ECO_PORT_FAST_SCALE = 1.155
export ECO_PORT_PASSES     = 2
# Register clock pins above ECO_CLOCK_SLEW ps of slew at SS get an ECO_CLOCK_BUFFER beside them (sign-off allows
# 60 ps at TT; the clock gates' pins reach about 78 ps at SS and pass at TT)
export ECO_CLOCK_SLEW      = 90
export ECO_CLOCK_BUFFER    = BUFx6f_ASAP7_75t_SL
# Setup recovery: up to ECO_SETUP_ROUNDS rounds of taking delay off the paths within ECO_RECOVER_MARGIN ps of
# setup, each routed and extracted; sign-off read up to 6 ps less than this extraction on the partitions' long
# nets (run top_s6a), so recovery works to a wider margin than the other steps;
# a merged net spans at most ECO_MERGE_UM um (ECO_STACK_UM um behind a gate), and a removal counts
# ECO_MERGE_CREDIT of the buffer's delay
export ECO_SETUP_ROUNDS    = 3
export ECO_RECOVER_MARGIN  = 10
export ECO_MERGE_UM        = 60
export ECO_MERGE_CREDIT    = 0.5
export ECO_STACK_UM        = 5
export ECO_GATE_DRIVE      = 4
export ECO_SIDE_SLACK      = 10
# Gates on a failing path may then swap to the ECO_SWAP_VT master of their footprint, counting ECO_SWAP_CREDIT of
# their delay on the path and ECO_SWAP_CREDIT_FAST of their fast delay off hold
export ECO_SWAP_VT         = SL
export ECO_SWAP_CREDIT     = 0.15
export ECO_SWAP_CREDIT_FAST = 0.35
# The register at the end of a path is swapped too, counted at ECO_SWAP_SETUP ps, where its inputs keep
# ECO_SWAP_HOLD ps of hold beyond the margin
export ECO_SWAP_SETUP      = 20
export ECO_SWAP_HOLD       = 3
# Registers still below ECO_SKEW_BELOW ps of setup after the rounds may take their clock through one of
# ECO_SKEW_CELLS beside them, the slowest that their own paths allow
# Sign-off missed setup by 5.7 and 4.1 ps at two event counter registers fed from a partition's pins, which the
# ECO's extraction read at 11.5 ps and at 12 ps or more (run top_slack5), so registers below 20 ps are taken.
export ECO_SKEW_BELOW      = 20
export ECO_SKEW_CELLS      = BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# A register clocked later for setup stays at or below ECO_CLOCK_CEILING ps at SS in the session's derated
# arrivals, which read about 2% above the insertion that the clock report measures against its 650 ps cap
export ECO_CLOCK_CEILING   = 655
# Clock path thresholds ahead of the ECO's sessions. The test muxes of core_clk and cfg_clk and the cfg_clk
# divider are the only RVT cells ahead of the trees (the mux took 56.7 ps at SS, the divider 121.6 ps from its
# clock to its output on sign-off's extraction of the layout of f49de34), so they take SLVT. The egress capture
# branches take RVT, which clocks the capture registers later, nearer the tree's mean, so that the skew across
# both levels, which counts them, stays within its cap once the rest of the tree arrives earlier.
export ECO_CLOCK_FAST_CELLS = u_core_clock_mux.u_mux u_cfg_clock_mux.u_mux u_cfg_divider.phase*
export ECO_CLOCK_FAST_VT   = SL
export ECO_CLOCK_SLOW_CELLS = capture_head_* capture_clock_*
export ECO_CLOCK_SLOW_VT   = R
