# ============================================================================
# udine_lut_1200.toml : sign-off configuration of the top level at the
# 1.2 GHz speed grade (833.333 ps), on the same layout as udine_lut.toml
# ============================================================================

include  = ["signoff/udine_lut_1200.limits.toml", "signoff/udine_lut.sources.toml"]
design   = "designs/udine_lut_1200.json"
patience = 3

# ============================================================================
# Views
# ============================================================================

# The top's build folder and the lane's views. Another layout of the same
# RTL is judged with -D layout=FOLDER, and the top against other views of
# the lane with -D lane_views=FOLDER.
[vars]
layout     = "build/udine_lut"
lane_views = "build/lut_lane/abstract"

[files]
synth = "$layout/synth/udine_lut.v"
def   = "$layout/final/udine_lut.def"
gds   = "$layout/final/udine_lut.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name   = "lut_lane"
report = "build/signoff/lut_lane_1200/report.json"
lef    = "$lane_views/lut_lane.lef"
gds    = "build/lut_lane/final/lut_lane.gds"
lib    = { slow = "$lane_views/lut_lane_ss.lib", typical = "$lane_views/lut_lane_tt.lib", fast = "$lane_views/lut_lane_ff.lib" }

# ============================================================================
# Clocks and ports
# ============================================================================

# Capture runs on the shift clock, and the register domain follows clk
# through the test clock mux in shift and capture
[[timing.clock]]
name           = "clk"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "reg_clk"
modes          = ["shift", "capture"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name    = "*"
driver  = "BUFx4f_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name     = "pix_in_*"
input_ns = [0.0, 0.376]

[[timing.port]]
name      = "pix_out_*"
output_ns = [0.0, 0.470]
load_ff   = 12

[[timing.port]]
name      = "reg_*"
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Tester pins, budgets document section 3
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name      = "test_mode"
input_pct = [0.0, 30.0]

[[timing.port]]
name       = "mbist_*"
output_pct = [0.0, 30.0]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/udine_lut.sdc"]
vars = { SDC_MODE = "func", CLK_PERIOD_PS = "833.333" }

[[mode]]
name = "mbist"
sdc  = ["constraints/udine_lut.sdc"]
vars = { SDC_MODE = "mbist", CLK_PERIOD_PS = "833.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/udine_lut.sdc"]
vars = { SDC_MODE = "shift", CLK_PERIOD_PS = "833.333" }

[[mode]]
name = "capture"
sdc  = ["constraints/udine_lut.sdc"]
vars = { SDC_MODE = "capture", CLK_PERIOD_PS = "833.333" }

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

[[crossing]]
scheme = "reset"
from   = ["u_rst_sync.sync_rst_n"]
reason = "covers the release alone: the clk domain's synchronized reset releases the reg_clk side's reset synchronizer two reg_clk edges late. Its assertion reaches issue, take and the read-data gate between reg_clk edges, a hazard that release 2.0 parts keep (interface, section 6.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_host.request", "u_bridge_core.acknowledge"]
reason = "level request and acknowledge of the register bridge, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_host.request_write", "u_bridge_host.request_address", "u_bridge_host.request_wdata", "u_bridge_core.response_data"]
reason = "held steady while the request or acknowledge level that qualifies them is high"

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

# Power at TT over the whole workload run at 833.333 ps, the whole block:
# release 1.1's 388 mW with its clocked part scaled to 1.2 GHz
# (specification, section 9)
[[goal]]
figure = "power_mw"
max    = 409

# ============================================================================
# Benches
# ============================================================================

# SRAM clock gates in test mode, which the locked testbench never enters
[[extra_bench]]
top      = "sram_clock_gate_tb"
files    = ["tests/benches/sram_clock_gate_tb.sv"]
plusargs = ["+test=clock_gates"]

# The faults of the project's own hazards are planted by the configuration
# of the specification's grade, udine_lut.toml, on the same RTL and layout.
