# ============================================================================
# udine_lut.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/udine_lut.limits.toml"
design   = "designs/udine_lut.json"
patience = 3

# ============================================================================
# Views
# ============================================================================

[files]
synth = "build/udine_lut/synth/udine_lut.v"
def   = "build/udine_lut/final/udine_lut.def"
gds   = "build/udine_lut/final/udine_lut.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "lut_lane"
lef  = "build/lut_lane/abstract/lut_lane.lef"
gds  = "build/lut_lane/final/lut_lane.gds"
lib  = { slow = "build/lut_lane/abstract/lut_lane_ss.lib", typical = "build/lut_lane/abstract/lut_lane_tt.lib", fast = "build/lut_lane/abstract/lut_lane_ff.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/udine_lut.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "mbist"
sdc  = ["constraints/udine_lut.sdc"]
vars = { SDC_MODE = "mbist" }

[[mode]]
name = "shift"
sdc  = ["constraints/udine_lut.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/udine_lut.sdc"]
vars = { SDC_MODE = "capture" }

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_mode"]
reason = "memory BIST request from the tester, static but asynchronous to clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released through a synchronizer in its own domain"

# ============================================================================
# Test logic added after synthesis
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
