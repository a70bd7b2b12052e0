# ============================================================================
# lut_lane_1200.toml : sign-off configuration of the lane partition at the
# 1.2 GHz speed grade (833.333 ps), on the same layout as lut_lane.toml
# ============================================================================

include = "signoff/lut_lane_1200.limits.toml"
design  = "designs/lut_lane_1200.json"

# ============================================================================
# Views
# ============================================================================

[files]
synth = "build/lut_lane/synth/lut_lane.v"
def   = "build/lut_lane/final/lut_lane.def"
gds   = "build/lut_lane/final/lut_lane.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ============================================================================
# Clocks and pins
# ============================================================================

# Capture runs on the shift clock
[[timing.clock]]
name           = "clk"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Every pin is registered: inputs may arrive at 60% of the period and
# outputs must leave by 30% (budgets document, section 1)
[[timing.port]]
name       = "*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 70.0]
driver     = "BUFx4f_ASAP7_75t_R"
load_ff    = 8

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lut_lane.sdc"]
vars = { SDC_MODE = "func", CLK_PERIOD_PS = "833.333" }

[[mode]]
name = "mbist"
sdc  = ["constraints/lut_lane.sdc"]
vars = { SDC_MODE = "mbist", CLK_PERIOD_PS = "833.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/lut_lane.sdc"]
vars = { SDC_MODE = "shift", CLK_PERIOD_PS = "833.333" }

[[mode]]
name = "capture"
sdc  = ["constraints/lut_lane.sdc"]
vars = { SDC_MODE = "capture", CLK_PERIOD_PS = "833.333" }

# ============================================================================
# Test logic added after synthesis
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ============================================================================
# Goals of release 1.2 at the fast grade
# ============================================================================

# Power at TT over the whole workload run at 833.333 ps, a lane: release
# 1.1's 96 mW with its clocked part scaled to 1.2 GHz (specification,
# section 9)
[[goal]]
figure = "power_mw"
max    = 101

# Static drop a tenth below the lane's share of the supply (budgets document,
# section 5), so that the lane's drop does not grow with its power past the
# share
[[goal]]
figure = "ir_drop_pct"
max    = 0.63

# ============================================================================
# Benches
# ============================================================================

# SRAM pins checked against every access, BIST operations that March C-
# never issues, breakpoint edges, the fraction's saturation and the table
# gates in test mode, none of which the locked testbench reaches
[[extra_bench]]
top      = "lane_directed_tb"
files    = ["tests/benches/lane_directed_tb.sv"]
plusargs = ["+test=sram_pins", "+test=breakpoints", "+test=saturation", "+test=test_mode"]

# The faults of the project's own hazards are planted by the configuration
# of the specification's grade, lut_lane.toml, on the same RTL and layout.
