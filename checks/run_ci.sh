#!/usr/bin/env bash
# ============================================================================
# run_ci.sh : integration checks of every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# One step: name, then the command; its log goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -25 "$OUT/$name.log" | sed 's/^/      /'
  fi
}

# Design files of the 1.2 GHz grade, and a changed one that must fail
step grades     python3 checks/grade_designs.py designs/lut_lane.json designs/lut_lane_1200.json --period-ns 0.833333
step grades_top python3 checks/grade_designs.py designs/udine_lut.json designs/udine_lut_1200.json --period-ns 0.833333
step grades_bad bash -c '! python3 checks/grade_designs.py designs/udine_lut.json designs/udine_lut.json --period-ns 0.833333'

# Function: lock and design description at both grades, testbench at the
# 1.2 GHz grade
step lane_lock  signoff run signoff/lut_lane.toml --only lock,design --out "$OUT/lane_lock"
step top_lock   signoff run signoff/udine_lut.toml --only lock,design --out "$OUT/top_lock"
step lane_bench signoff run signoff/lut_lane_1200.toml --only lock,design,bench,coverage,mutants --out "$OUT/lane_bench"
step top_bench  signoff run signoff/udine_lut_1200.toml --only lock,design,bench,coverage,mutants --out "$OUT/top_bench"
step model      python3 model/lut_model.py --self-test

# One reset run of each kind at 1.2 GHz, and the bad cases that must fail;
# make signoff runs the whole set at both grades
step resets     make check-resets-ci
step resets_bad make check-resets-negative

# Lane flow through global placement at 833.333 ps, its checks and the
# equivalence proof
step lane_flow  make ci-flow GRADE_PERIOD_PS=833.333

# Constraints and taps before routing, at both grades
step lane_early      signoff run signoff/lut_lane_1200.toml --early build/lut_lane/lut_lane_global_place.def --out "$OUT/lane_early"
step lane_early_941  signoff run signoff/lut_lane.toml --early build/lut_lane/lut_lane_global_place.def --out "$OUT/lane_early_941"
step top_synth       make lane-abstract top-synth GRADE_PERIOD_PS=833.333
step top_early       signoff run signoff/udine_lut_1200.toml --early build/udine_lut/synth/udine_lut.v --out "$OUT/top_early"
step top_early_941   signoff run signoff/udine_lut.toml --early build/udine_lut/synth/udine_lut.v --out "$OUT/top_early_941"

# Floorplan, scan and threshold targets of the placed lane
step floorplan  make ci-floorplan
step spares     make ci-spares OWN=$OUT/owncheck
step slvt       python3 checks/slvt_share.py build/lut_lane/synth/lut_lane.v

# SRAM input muxes and read capture of the globally placed lane
step sram_rule  make check-sram-rule OWN=$OUT/owncheck CHECK_LANE_NETLIST=$OUT/owncheck/netlist/lut_lane.v \
                  CHECK_LANE_DB=build/lut_lane/work/results/asap7/lut_lane/base/3_3_place_gp.odb

echo "${#failures[@]} failing steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
