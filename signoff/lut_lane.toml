# ============================================================================
# lut_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/lut_lane.limits.toml"
design  = "designs/lut_lane.json"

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
vars = { SDC_MODE = "func" }

[[mode]]
name = "mbist"
sdc  = ["constraints/lut_lane.sdc"]
vars = { SDC_MODE = "mbist" }

[[mode]]
name = "shift"
sdc  = ["constraints/lut_lane.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/lut_lane.sdc"]
vars = { SDC_MODE = "capture" }

# ============================================================================
# Test logic added after synthesis
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
