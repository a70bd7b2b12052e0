# ============================================================================
# config.mk : layout settings of the top level
# ============================================================================

TOP_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(TOP_FLOW)/../..)
BUILD_DIR   ?= $(PROJECT_DIR)/build
TOP_BUILD   ?= $(BUILD_DIR)/udine_lut
SCAN_FLOW   := $(PROJECT_DIR)/flow/scan
export COMMON_FLOW := $(PROJECT_DIR)/flow/common

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = udine_lut
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/udine_lut.v
export SDC_FILE            = $(TOP_BUILD)/synth/udine_lut.sdc

# Flip-flops and clock buffers take the first flavour
export ASAP7_USE_VT = LVT RVT SLVT

# DFFHQx4 has no scan twin; scan flops and clock gates may be resized
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Lane abstract and corners
# ----------------------------------------------------------------------------

LANE_ABSTRACT ?= $(BUILD_DIR)/lut_lane/abstract
LANE_LEF      := $(LANE_ABSTRACT)/lut_lane.lef

export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_ABSTRACT)/lut_lane_ss.lib

# The lane's own layout goes into the merged GDS, as a copy whose standard
# cells are left empty for the kit's layouts to fill (lane_gds_shell.py). The
# kit's fakeram has no layout, so the SRAMs stay empty cells, as the platform
# allows.
export ADDITIONAL_GDS = $(TOP_BUILD)/lane_shell/lut_lane.gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_ABSTRACT)/lut_lane_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_ABSTRACT)/lut_lane_ff.lib
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(LANE_ABSTRACT)/lut_lane_tt.lib
export CORNER         = WC

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Four rows of margin all round; a spine of about 40 um between the lane
# columns; the clock strip under the lower lanes and the channel between the
# lane rows each at most 12 um. outline.tcl snaps them to the site and row
# grid and sizes the die from the lane LEF.
export TOP_CORE_MARGIN  = 1.08
export TOP_SPINE_WIDTH  = 40.0
export TOP_CLOCK_STRIP  = 12.0
export TOP_LANE_CHANNEL = 12.0

ifneq ($(wildcard $(LANE_LEF)),)
DIE_AREA  := $(shell tclsh $(TOP_FLOW)/outline.tcl die $(LANE_LEF))
CORE_AREA := $(shell tclsh $(TOP_FLOW)/outline.tcl core $(LANE_LEF))
endif
export DIE_AREA
export CORE_AREA

# Rows stop 2 um short of a lane, which keeps cells off its pins
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export MACRO_PLACE_HALO  = 2.0 2.0

export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/lanes.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's own four chains use scan_in and scan_out bits 24 to 27; bits 0 to
# 23 pass through the lanes as the RTL connects them
export POST_FLOORPLAN_TCL    = $(SCAN_FLOW)/swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_done.tcl
export SCAN_CHAIN_COUNT      = 4
export SCAN_CHAIN_FIRST_BIT  = 24
export SCAN_CHAIN_FILE       = $(TOP_BUILD)/scan_chains.txt

# Every chain ends on a clk flop, so that scan_out follows clk in every mode
# and no chain end crosses from the register domain
export SCAN_END_CLOCK = clk

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups go in after the stitch (specification, section 8.3), clocked by clk
export SPARE_PLAN       = $(TOP_FLOW)/spare_plan.tcl
export SPARE_LIST       = $(TOP_BUILD)/spare_cells.txt
export SPARE_CLOCK_PORT = clk
export SPARE_LAYERS     = M1-M7,V1-V6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.45
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT   = 100

# Placement times the functional period with the test inputs low, and the
# placed top gets the same setup repair as the lane
export PRE_GLOBAL_PLACE_TCL  = $(COMMON_FLOW)/test_inputs_low.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_repair.tcl
export PLACE_SETUP_MARGIN    = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk to the lanes is built by script and the tree builder makes only
# the leaf trees of the top's registers. Timing is repaired once the
# constraints have been read again with the tree, so that port delays count
# from the registers' mean clock arrival.
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = $(PROJECT_DIR)/constraints/udine_lut.sdc

# The top's registers are aimed at the mean of the lanes' registers, which
# the routed lane's figures place below its latest register
export LANE_CLOCK_FIGURES     = $(LANE_ABSTRACT)/lut_lane_clock.txt

# Hold margin of the register port in test mode, which no later repair sees
export TEST_HOLD_MARGIN = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Hold margin of the pixel inputs' paths in the ECO on the routed top, at the
# slow corner of the top alone. The flat run counts these paths from the
# top's own registers, as sign-off does. On the layout built at 833.333 ps
# the round left its worst pixel path at 35.2 ps, which the flat run read as
# 12.0 ps at FF, so the fast corner takes about 23 ps off this round's
# figure. 45 ps keeps every path that reaches the margin above 20 ps at FF.
export ECO_HOLD_MARGIN = 45

# Hold margin of the register port in capture at FF, in the same ECO. On one
# routed top, sign-off read -0.2 ps from reg_addr[1] in shift and capture at
# FF where this stage read 13.5 ps, since sign-off extracts the fast corner
# with minimum RC. A margin of 30 ps leaves about 15 ps at sign-off.
export ECO_TEST_HOLD_MARGIN = 30

# Hold margin of the scan inputs, in a round of their own. In func their
# paths into the reg_clk domain's scan flops also carry the one-period bound
# between the clocks, which this capture round at FF cannot see: at a margin
# of 30 ps sign-off read hold 37.9 ps at FF and setup -6.5 ps at SS on
# scan_in[26]. A margin of 15 ps takes one buffer less from such a path.
export ECO_SCAN_HOLD_MARGIN = 15

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
