# ============================================================================
# config.mk : layout settings of the lane partition
# ============================================================================

LANE_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(LANE_FLOW)/../..)
BUILD_DIR   ?= $(PROJECT_DIR)/build
export COMMON_FLOW := $(PROJECT_DIR)/flow/common
SCAN_FLOW   := $(PROJECT_DIR)/flow/scan

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = lut_lane
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/lut_lane/synth/lut_lane.v
export SDC_FILE            = $(BUILD_DIR)/lut_lane/synth/lut_lane.sdc

# Flip-flops and clock buffers take the first flavour
export ASAP7_USE_VT = LVT RVT SLVT

# DFFHQx4 has no scan twin; scan flops and clock gates may be resized
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAM has one typical view, used at both corners as an estimate
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)
export CORNER         = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Square core on the row (0.27 um) and site (0.054 um) grid, with a margin
# of four rows all round
export LANE_CORE_SIDE   = 172.8
export LANE_CORE_MARGIN = 1.08

LANE_DIE_SIDE    := $(shell awk 'BEGIN { print $(LANE_CORE_SIDE) + 2 * $(LANE_CORE_MARGIN) }')
LANE_CORE_TOP    := $(shell awk 'BEGIN { print $(LANE_CORE_SIDE) + $(LANE_CORE_MARGIN) }')
export DIE_AREA  = 0 0 $(LANE_DIE_SIDE) $(LANE_DIE_SIDE)
export CORE_AREA = $(LANE_CORE_MARGIN) $(LANE_CORE_MARGIN) $(LANE_CORE_TOP) $(LANE_CORE_TOP)

# Bank channels and the margin of rows beside every macro edge
export LANE_CHANNEL_WIDTH = 12.0
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0

# The macro placer only adds soft blockages round the fixed SRAMs, which
# would close the bank channels
export MACRO_PLACE_HALO = 0 0

export FOOTPRINT_TCL       = $(LANE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LANE_FLOW)/channels.tcl
export TAPCELL_TCL         = $(LANE_FLOW)/tapcell.tcl
export PDN_TCL             = $(LANE_FLOW)/pdn.tcl

# Scan flops replace the plain ones once the die is drawn
export POST_FLOORPLAN_TCL = $(SCAN_FLOW)/swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# Six chains, stitched by location after global placement, then the spare
# groups (specification, section 8.3), which stay off the chains and are
# clocked by clk
export SCAN_CHAIN_COUNT      = 6
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/global_place_done.tcl
export SPARE_PLAN            = $(LANE_FLOW)/spare_plan.tcl
export SPARE_LIST            = $(BUILD_DIR)/lut_lane/spare_cells.txt
export SPARE_CLOCK_PORT      = clk
export SPARE_LAYERS          = M1-M6,V1-V5

# Placement times the functional period with the test inputs low, and the
# placed block gets a setup repair of its own
export PRE_GLOBAL_PLACE_TCL  = $(COMMON_FLOW)/test_inputs_low.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_repair.tcl
export PLACE_SETUP_MARGIN    = 0

# The bank channel fences end with global placement, and the scan outputs
# get their buffers once the chains are stitched
export PRE_RESIZE_TCL   = $(LANE_FLOW)/pre_resize.tcl
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

include $(LANE_FLOW)/cts.mk
include $(LANE_FLOW)/route.mk

# Hold margin of the input port paths at FF in a round on the routed lane.
# The repair after routing keeps 15 ps on estimated wires, and one routed
# lane still ended at 4.0 ps at FF on bist_addr[5], where the top's wires
# and drivers take a few picoseconds more. The round repairs on estimated
# wires too, and a margin of 12 ps left 4.0 ps on extracted ones.
export LANE_PORT_HOLD_MARGIN = 25
