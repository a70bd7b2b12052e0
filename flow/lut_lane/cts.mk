# ============================================================================
# cts.mk : clock tree settings of the lane
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT buffers from the east clock pin and leaf clusters at most 20 um
# across. The builder spends skew on data paths up to its skew limit. At
# 30 ps it put the logic's leaves 21 ps ahead of the bank columns' on the
# release 2.0 placement (tree skew 30.2 ps, against 14.4 ps on release 1.3's),
# which left nothing of the lane's 30 ps register spread for the SRAM gates
# and extraction. At 15 ps the same placement gave a balanced tree (12.3 ps,
# gated branches inside it) at 190 ps.
LANE_TREE_SKEW = 15
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                             BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                  -root_buf BUFx12f_ASAP7_75t_SL \
                  -sink_clustering_max_diameter 20 \
                  $(if $(CTS_SKEW_LIMIT_FLAG),$(CTS_SKEW_LIMIT_FLAG) $(LANE_TREE_SKEW))

# Each SRAM's clock gate leaves the net before the tree and is hung on it
# after, beside the macro's clock pin, so that the pin arrives 35 ps ahead of
# its input registers with the gate's own delay inside the lead (20 to 180 ps
# at the slow corner, a repeater at the tap included). A gate in a far corner
# of the lane, which no tree net reaches early enough, takes its clock from
# the clock port or an early tree net through a chain of repeaters, with the
# fewest and weakest repeaters that come within 10 ps of the target. Chains
# of BUFx12f within 5 ps put a drop of 0.85% at 1.2 GHz on one bank channel
# row, over the lane's limit of 0.7%. The lead
# keeps at least 23 ps at FF where it is 35 ps at SS, and leaves the
# earliest SRAM pin within the 36 ps share ahead of the registers (40 ps gave
# 40.0 ps). No choice may come within 10 ps of the constraints' clock-path
# transition limit (budgets document, section 4.4), which CLOCK_PATH_SLEW
# repeats for the flow.
export PRE_CTS_TCL                = $(LANE_FLOW)/sram_clock_detach.tcl
export POST_CTS_TCL               = $(LANE_FLOW)/post_cts.tcl
export SRAM_CLOCK_LEAD            = 35
export SRAM_CLOCK_TOLERANCE       = 5
export SRAM_CLOCK_GATES           = ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx5_ASAP7_75t_R \
                                    ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
export SRAM_CLOCK_REPEATERS       = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                    BUFx12f_ASAP7_75t_SL
export SRAM_CLOCK_CHAIN_STEPS     = 35 45 60
export SRAM_CLOCK_CHAIN_TOLERANCE = 10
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

# ----------------------------------------------------------------------------
# Clock shares of the built tree
# ----------------------------------------------------------------------------

# The lane's shares of the budgets document, section 4, checked on estimated
# wires right after the tree stage at SS and FF. Each margin is the largest
# loss from the tree stage to the extracted lane seen on the routed lanes of
# releases 1.3 and 2.0 (spread 1.1 ps, least lead 9.7 ps at SS and 4.0 ps at
# FF), rounded up. The SRAM pins ahead of the registers gained 2 to 5 ps on
# those lanes and are held to their share with no margin.
export CLOCK_SPREAD_SHARE       = 30
export CLOCK_AHEAD_SHARE        = 36
export CLOCK_LEAD_SHARE         = 13.5
export CLOCK_SPREAD_MARGIN      = 2
export CLOCK_LEAD_MARGIN_SLOW   = 10
export CLOCK_LEAD_MARGIN_FAST   = 4
