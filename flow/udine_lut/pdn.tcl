# ============================================================================
# pdn.tcl : top power grid from M1 rails to the M8 and M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and the M5 and M6 straps serve the cells in the spine, the clock
# strip and the lane channel; the lanes' own obstructions cut them there.
# M7 straps cross the lanes' M6 supply pins, and the M8 and M9 mesh covers
# the die. Each layer alternates VDD and VSS at half its pitch.

# The M7 straps are dense because each lane's current leaves its thin M6
# pins through them. Every 8 um a pin carried its share up to 4 um along the
# M6 to the next via; every 2 um no point of a pin is more than 0.73 um from
# one. The deck allows M7 no wider than 0.64 um, and no multiple of its
# 64 nm minimum, so the straps keep 0.544 um. M7 carries few top signals.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.456 -pitch 2.0 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 2.400 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 2.400 -pitch 8.0 -offset 2.0

# The stock via arrays put V6 cuts 34 nm apart, under the 45 nm that the
# rule deck asks for, and V8 arrays at the stock pitch fail the sign-off
# check of the GDS wires, so both get a wider cut pitch
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Each lane brings its supply on M6 pins; the core grid's M7 straps above
# them are joined by vias alone. The halo stops the core grid's M6 straps
# short of a lane, since a strap that ends at the last via before the lane
# edge would pass 39 nm from the lane's M6 blockage.
define_pdn_grid -name lanes -macro -cells {lut_lane} -voltage_domains CORE -halo 0.2
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.08 0.08}
