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

# SRAM clock pins leave the net before the tree and are hung on it after,
# each through its own buffer, 40 ps ahead of their input registers
export PRE_CTS_TCL          = $(LANE_FLOW)/sram_clock_detach.tcl
export POST_CTS_TCL         = $(LANE_FLOW)/post_cts.tcl
export SRAM_CLOCK_LEAD      = 40
export SRAM_CLOCK_TOLERANCE = 5
export SRAM_CLOCK_BUFFERS   = BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
                              BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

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
