# ============================================================================
# udine_lut_eco2.toml : the top after release 2.1's metal-only ECO
# ============================================================================

include  = ["signoff/udine_lut_eco2.limits.toml", "signoff/udine_lut.sources.toml"]
design   = "designs/udine_lut_eco2.json"
patience = 3

# ============================================================================
# Views
# ============================================================================

# The ECO's build folder, whose netlist for equivalence is the patched RTL's
# synthesis. The lanes are release 2.0's, judged by their own runs.
[vars]
layout     = "build/udine_lut_eco2"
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
report = "build/signoff/lut_lane/report.json"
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
from   = ["u_rst_sync.sync_rst_n", "u_reg_rst_sync.sync_rst_n"]
reason = "each domain's synchronized reset is read as a level by two plain flops of the other domain, asserted and released at that domain's edges: the clk reset by u_bridge_host.u_core_ready on reg_clk, the reg_clk reset by the lost flag's commit-cut term on clk (specification, sections 5.2 and 5.7)"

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
# Goals of release 2.1
# ============================================================================

# Power at TT over the whole workload run, the whole block, within release
# 2.0's goal (specification, section 9)
[[goal]]
figure = "power_mw"
max    = 388

# Metal-only ECO: spare cells alone, every base layer kept, and no net
# rewired beyond the 48 that the connections touch (47 routed again, one
# trimmed; specification, section 13)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 48

# ============================================================================
# Start of the ECO
# ============================================================================

[frozen]
start  = "build/udine_lut/final/udine_lut.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 2.1 reuses release 2.0's base-layer masks and its masks from V4 up; the ECO joins spare cells on M1 to M4 with V1 to V3 alone, and every cell, fill and the clock tree stay as released"

# ============================================================================
# Benches
# ============================================================================

# SRAM clock gates in test mode, which the locked testbench never enters
[[extra_bench]]
top      = "sram_clock_gate_tb"
files    = ["tests/benches/sram_clock_gate_tb.sv"]
plusargs = ["+test=clock_gates"]

# ============================================================================
# Faults of release 2.1
# ============================================================================

# Each patches the RTL patch of the ECO, and make eco-src builds the copy
# that the configuration judges again. The register run of the patched
# bench holds the lost flag and the ID.

# Flag set by a valid commit
[[fault]]
patch = "tests/faults/eco2_lost_valid_commit.patch"
build = "make eco-src"
fails = "bench:run/test=registers"

# Flag cleared by a read of DOWNLOAD_STATUS, design review D1
[[fault]]
patch = "tests/faults/eco2_lost_cleared_by_read.patch"
build = "make eco-src"
fails = "bench:run/test=registers"

# Flag not set while rst_n is asserted, design review D1
[[fault]]
patch = "tests/faults/eco2_lost_no_core_reset.patch"
build = "make eco-src"
fails = "bench:run/test=registers"

# Flag not set while MBIST runs, design review D1
[[fault]]
patch = "tests/faults/eco2_lost_no_mbist.patch"
build = "make eco-src"
fails = "bench:run/test=registers"

# A clear in the cycle of a set wins over it
[[fault]]
patch = "tests/faults/eco2_lost_clear_wins.patch"
build = "make eco-src"
fails = "bench:run/test=registers"

# ID left at version 2
[[fault]]
patch = "tests/faults/eco2_id_version_2.patch"
build = "make eco-src"
fails = "bench:run/test=registers"

# A served commit that reg_rst_n cuts leaves the flag clear; the register
# run goes on into the recovery of a cut commit at each reg_clk edge
[[fault]]
patch = "tests/faults/eco2_cut_not_flagged.patch"
build = "make eco-src"
fails = "bench:run/test=registers"

# The cut term without the acknowledge's one-cycle hold
[[fault]]
patch = "tests/faults/eco2_cut_not_held.patch"
build = "make eco-src"
fails = "bench:run/test=registers"
