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
vars = { SDC_MODE = "func", CLK_PERIOD_PS = "941.176" }

[[mode]]
name = "mbist"
sdc  = ["constraints/lut_lane.sdc"]
vars = { SDC_MODE = "mbist", CLK_PERIOD_PS = "941.176" }

[[mode]]
name = "shift"
sdc  = ["constraints/lut_lane.sdc"]
vars = { SDC_MODE = "shift", CLK_PERIOD_PS = "941.176" }

[[mode]]
name = "capture"
sdc  = ["constraints/lut_lane.sdc"]
vars = { SDC_MODE = "capture", CLK_PERIOD_PS = "941.176" }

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

# Power at TT over the whole workload run, a lane, with each SRAM's clock
# gated by its chip enable (specification, section 9)
[[goal]]
figure = "power_mw"
max    = 96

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

# ============================================================================
# Faults
# ============================================================================

# Full-scale fraction, design review R3
[[fault]]
patch = "tests/faults/fraction_full_scale.patch"
fails = "bench:run/test=edges"

# SRAM model that ORs writes, design review R4
[[fault]]
patch = "tests/faults/sram_model_or_write.patch"
fails = "bench:run/test=mbist"

# The netlist faults damage the copied views in place. Make would rebuild the
# top's final netlist from layout stages that the copy does not hold, so
# check-scan keeps that file as it is with -o.

# Second 2:1 mux ahead of one SRAM input
[[fault]]
name    = "second_sram_mux"
build   = "python3 tests/faults/netlist_fault.py second-sram-mux build/lut_lane/final/lut_lane.v"
command = "make check-sram-rule"
says    = "sram_rule: FAIL, 2207 of 2208 bits keep the rule"
needs   = ["build/lut_lane/final/lut_lane.v"]

# Lane chain cut halfway along
[[fault]]
name    = "lane_chain_cut"
build   = "python3 tests/faults/netlist_fault.py cut-chain build/lut_lane/final/lut_lane.v build/lut_lane/work/results/asap7/lut_lane/base/scan_chains.txt --chain 0 --position 471"
command = "make -o build/udine_lut/final/udine_lut.v check-scan"
says    = "scan: FAIL"
needs   = ["build/lut_lane/final/lut_lane.v"]
