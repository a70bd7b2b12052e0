# ============================================================================
# layer_rc.tcl : resistance of the M8 and M9 power layers
# ============================================================================

# The platform leaves M8 and M9 without resistance, and the drop analysis of
# the final report stops on them. These values (kohm per um) are those of
# the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
