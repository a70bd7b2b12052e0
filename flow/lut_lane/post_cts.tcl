# ============================================================================
# post_cts.tcl : SRAM clocks on the tree, then timing repair
# ============================================================================

source [file join [file dirname [info script]] sram_clock_attach.tcl]
source $::env(COMMON_FLOW)/cts_repair.tcl
