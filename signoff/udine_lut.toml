# ============================================================================
# udine_lut.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/udine_lut.limits.toml", "signoff/udine_lut.sources.toml"]
design   = "designs/udine_lut.json"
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
# Goals of release 1.1
# ============================================================================

# Power at TT over the whole workload run, the whole block, with each SRAM's clock
# gated by its chip enable (specification, section 9)
[[goal]]
figure = "power_mw"
max    = 388

# ============================================================================
# Benches
# ============================================================================

# SRAM clock gates in test mode, which the locked testbench never enters
[[extra_bench]]
top      = "sram_clock_gate_tb"
files    = ["tests/benches/sram_clock_gate_tb.sv"]
plusargs = ["+test=clock_gates"]

# ============================================================================
# Faults
# ============================================================================

# Bridge requests during the clk domain's reset, design review R1
[[fault]]
patch = "tests/faults/bridge_ignores_core_reset.patch"
fails = "bench:run/test=reset_clk"

# Table write taken in a valid beat, design review R2
[[fault]]
patch = "tests/faults/write_in_valid_beat.patch"
fails = "bench:run/test=burst"

# Spine stage on the pixel path alone, design review R6
[[fault]]
patch = "tests/faults/spine_stage_pixel_only.patch"
fails = "bench:run/test=workload"

# Port budgets from the clk pin, design review S1
[[fault]]
patch = "tests/faults/port_budget_from_clock_pin.patch"
fails = "slack"

# Done flag cleared by rst_n, design review S2
[[fault]]
patch = "tests/faults/done_flag_core_reset.patch"
fails = "bench:run/test=reset_clk"

# Write buffer on the register port's reset, design review S3
[[fault]]
patch = "tests/faults/write_buffer_on_register_reset.patch"
fails = "bench:run/test=reset_clk"

# Frame and line counts, interface section 4.6. The register run of the
# bench holds them.
[[fault]]
patch = "tests/faults/counts_invalid_beats.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/counts_id_version_1.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/counts_capture_ungated.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/counts_beats_wrap.patch"
fails = "bench:run/test=registers"

# The netlist faults damage the copied views in place. Make would rebuild the
# top's final views from layout stages that the copy does not hold, so each
# command keeps the file it reads as it is with -o.

# MBIST compare dropped in lane 2, where check-mbist plants its stuck bit
[[fault]]
name    = "lane_compare_dropped"
build   = "python3 tests/faults/netlist_fault.py drop-lane-compare build/udine_lut/final/udine_lut.v build/lut_lane/final/lut_lane.v --lane u_lane2"
command = "make -o build/udine_lut/final/udine_lut.v check-mbist"
says    = "mbist: flag 43 (lane 2, SRAM 11) is 0"
needs   = ["build/lut_lane/final/lut_lane.v"]

# Top chain cut halfway along
[[fault]]
name    = "top_chain_cut"
build   = "python3 tests/faults/netlist_fault.py cut-chain build/udine_lut/final/udine_lut.v build/udine_lut/scan_chains.txt --chain 0 --position 112"
command = "make -o build/udine_lut/final/udine_lut.v check-scan"
says    = "scan: FAIL"
needs   = ["build/lut_lane/final/lut_lane.v"]

# Registered scan_en that shifts with a top chain, design review R5
[[fault]]
name    = "registered_scan_enable"
build   = "python3 tests/faults/netlist_fault.py registered-scan-enable build/udine_lut/final/udine_lut.v build/udine_lut/scan_chains.txt --lane u_lane1 --chain 0 --position 20"
command = "make -o build/udine_lut/final/udine_lut.v check-scan"
says    = "scan: FAIL"
needs   = ["build/lut_lane/final/lut_lane.v"]
