# ============================================================================
# global_place_done.tcl : scan chains, then spare groups
# ============================================================================

# Spares come after the stitch, so that their flops stay off the chains
source [file join [file dirname [info script]] .. scan stitch.tcl]
source $::env(COMMON_FLOW)/spares.tcl
