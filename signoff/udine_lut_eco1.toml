# ============================================================================
# udine_lut_eco1.toml : sign-off of the top after its first functional ECO
# ============================================================================

include  = ["signoff/udine_lut_eco1.limits.toml", "signoff/udine_lut.sources.toml"]
design   = "designs/udine_lut_eco1.json"
patience = 3

# ============================================================================
# Views
# ============================================================================

# The ECO's build folder. The lanes are release 1.2's, judged by their own
# runs, and the start of the ECO is release 1.2's routed top.
[vars]
layout = "build/udine_lut_eco1"

[files]
synth = "$layout/synth/udine_lut.v"
def   = "$layout/final/udine_lut.def"
gds   = "$layout/final/udine_lut.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name   = "lut_lane"
report = "build/signoff/lut_lane/report.json"
lef    = "build/lut_lane/abstract/lut_lane.lef"
gds    = "build/lut_lane/final/lut_lane.gds"
lib    = { slow = "build/lut_lane/abstract/lut_lane_ss.lib", typical = "build/lut_lane/abstract/lut_lane_tt.lib", fast = "build/lut_lane/abstract/lut_lane_ff.lib" }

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
vars = { SDC_MODE = "func", CLK_PERIOD_PS = "941.176" }

[[mode]]
name = "mbist"
sdc  = ["constraints/udine_lut.sdc"]
vars = { SDC_MODE = "mbist", CLK_PERIOD_PS = "941.176" }

[[mode]]
name = "shift"
sdc  = ["constraints/udine_lut.sdc"]
vars = { SDC_MODE = "shift", CLK_PERIOD_PS = "941.176" }

[[mode]]
name = "capture"
sdc  = ["constraints/udine_lut.sdc"]
vars = { SDC_MODE = "capture", CLK_PERIOD_PS = "941.176" }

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
reason = "the clk domain's synchronized reset asserts the reg_clk side's own reset synchronizer, which releases it after two reg_clk edges (specification section 5.2)"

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
# Goals of release 1.3
# ============================================================================

# Power at TT over the whole workload run, the whole block, within release
# 1.2's goal (specification, section 9)
[[goal]]
figure = "power_mw"
max    = 388

# ECO size: twice the upper estimate added, only cells that the patch
# leaves dead removed, no start cell moved
[[goal]]
figure = "cells_added"
max    = 1300

[[goal]]
figure = "cells_removed"
max    = 40

[[goal]]
figure = "cells_moved"
max    = 0

# ============================================================================
# Start of the ECO
# ============================================================================

[frozen]
start  = "build/udine_lut/final/udine_lut.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_frame_stats.*"]
reason = "release 1.3 is an ECO on the routed top of release 1.2, which keeps its ports, pins, outline, placement, clock tree and top straps; the 74 registers of the frame and line counts are the clock tree's added sinks, on leaf buffers of the start's tree; fill cells are laid again around the new cells and are not start cells"

# ============================================================================
# Benches
# ============================================================================

# SRAM clock gates in test mode, which the locked testbench never enters
[[extra_bench]]
top      = "sram_clock_gate_tb"
files    = ["tests/benches/sram_clock_gate_tb.sv"]
plusargs = ["+test=clock_gates"]

# ============================================================================
# Faults of the new function
# ============================================================================

# Each patches the release 1.3 RTL patch, and make eco-src builds the copy
# that the configuration judges again. The register run of the patched
# bench holds the frame and line counts.
[[fault]]
patch = "tests/faults/eco_count_invalid_beats.patch"
build = "make eco-src"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/eco_id_version_1.patch"
build = "make eco-src"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/eco_capture_ungated.patch"
build = "make eco-src"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/eco_beats_wrap.patch"
build = "make eco-src"
fails = "bench:run/test=registers"
