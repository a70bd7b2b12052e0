# ============================================================================
# cts.mk : clock tree settings of the lane
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT buffers from the east clock pin and leaf clusters at most 20 um
# across. The skew bound includes the builder's own reserve for routing, and
# gave a 14 ps spread and the shallowest tree (about 210 ps), inside the
# lane's 25 ps register spread and 220 ps insertion.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                             BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                  -root_buf BUFx12f_ASAP7_75t_SL \
                  -sink_clustering_max_diameter 20 \
                  -max_skew 30

# Each SRAM's clock gate leaves the net before the tree and is hung on it
# after, beside the macro's clock pin, so that the pin arrives 40 ps ahead of
# its input registers with the gate's own delay inside the lead (20 to 180 ps
# at the slow corner, a repeater at the tap included). No choice may come
# within 10 ps of the constraints' clock-path transition limit (budgets
# document, section 4.4), which CLOCK_PATH_SLEW repeats for the flow.
export PRE_CTS_TCL                = $(LANE_FLOW)/sram_clock_detach.tcl
export POST_CTS_TCL               = $(LANE_FLOW)/post_cts.tcl
export SRAM_CLOCK_LEAD            = 40
export SRAM_CLOCK_TOLERANCE       = 5
export SRAM_CLOCK_GATES           = ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx5_ASAP7_75t_R \
                                    ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
export SRAM_CLOCK_REPEATERS       = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                    BUFx12f_ASAP7_75t_SL
export SRAM_CLOCK_GATE_DELAY_MIN  = 20
export SRAM_CLOCK_GATE_DELAY_MAX  = 180
export CLOCK_PATH_SLEW            = 80
export SRAM_CLOCK_SLEW_MARGIN     = 10

# Each hold repair is followed by the join of any SRAM gate enable that a
# hold buffer has split from its macro's chip enable
export POST_REPAIR_TCL = $(LANE_FLOW)/sram_enable.tcl

# The stock repair would time the port budgets from the ideal clock; the
# hook repairs once the constraints are read again on the tree
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC         = $(SDC_FILE)

# The SRAMs' 50 ps hold is in their Liberty view. The margins cover the
# change from estimated to extracted wires; with 10 ps of hold margin the
# routed lane kept 5.4 ps at FF, on an input pin, and flat timing of the top
# reads hold inside a block 4 to 6 ps worse than the block alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15
