# ============================================================================
# pre_resize.tcl : channel fences lifted and scan outputs buffered
# ============================================================================

source [file join [file dirname [info script]] release_channels.tcl]
source $::env(COMMON_FLOW)/port_buffers.tcl
