#!/usr/bin/env bash
# ============================================================================
# run_ci.sh : integration checks of every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"

# ----------------------------------------------------------------------------
# Processors and time limit
# ----------------------------------------------------------------------------

# Steps go side by side on a pool of at most eight processors, each step
# pinned to processors of its own. CI_CPUS lists the pool; by default it
# holds the last eight processors that this shell may use, away from the
# flow's default cores (tools/flow.mk) that a layout run on the same machine
# takes.
read -r -a pool <<< "${CI_CPUS:-$(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0))[-8:])')}"
if [ "${#pool[@]}" -eq 0 ] || [ "${#pool[@]}" -gt 8 ]; then
  echo "run_ci.sh: the pool must hold one to eight processors, not '${pool[*]}'"
  exit 2
fi

# A step still running after STEP_LIMIT seconds is stopped and fails
STEP_LIMIT=${STEP_LIMIT:-2400}

# ----------------------------------------------------------------------------
# Step table
# ----------------------------------------------------------------------------

# step NAME WIDTH AFTER COMMAND...: NAME runs on WIDTH processors once every
# step named in AFTER has passed. Make steps take the width as THREADS and
# the processors as CPUS. Whenever processors come free, the ready steps
# that fit them start in table order, so a wide step can wait while
# narrower ones below it start.
names=()
declare -A width after command state started pid cpus

step() {
  local name=$1 count=$2 needs=$3 need
  shift 3
  for need in $needs; do
    [ -n "${state[$need]:-}" ] || { echo "run_ci.sh: $name follows $need, which is not defined above it"; exit 2; }
  done
  names+=("$name")
  width[$name]=$(( count < ${#pool[@]} ? count : ${#pool[@]} ))
  after[$name]=$needs
  command[$name]=$(printf '%q ' "$@")
  state[$name]=waiting
}

# Lane flow through global placement at 833.333 ps, its checks and the
# equivalence proof
step lane_flow 4 "" make ci-flow GRADE_PERIOD_PS=833.333

# The top's synthesis on views of the globally placed lane, which CI never
# routes
step top_synth 3 lane_flow make ci-top-synth GRADE_PERIOD_PS=833.333

# Patched copy of the RTL and testbench for release 2.1's configurations
step eco_src 1 "" make eco-src

# Testbenches with coverage and mutants: release 2.1 at both grades and
# release 2.0 at the 1.2 GHz grade. These four runs set the length of CI,
# so they are listed ahead of every step that they do not wait for, and
# take three processors each as soon as three are free.
bench_groups=lock,design,bench,coverage,mutants
step eco_bench     3 eco_src signoff run signoff/udine_lut_eco2_1200.toml -j 3 --only $bench_groups --out "$OUT/eco_bench"
step eco_bench_941 3 eco_src signoff run signoff/udine_lut_eco2.toml -j 3 --only $bench_groups --out "$OUT/eco_bench_941"
step top_bench     3 ""      signoff run signoff/udine_lut_1200.toml -j 3 --only $bench_groups --out "$OUT/top_bench"
step lane_bench    3 ""      signoff run signoff/lut_lane_1200.toml -j 3 --only $bench_groups --out "$OUT/lane_bench"

# Lock and design description at both grades, and the model
step lane_lock  1 "" signoff run signoff/lut_lane.toml -j 1 --only lock,design --out "$OUT/lane_lock"
step top_lock   1 "" signoff run signoff/udine_lut.toml -j 1 --only lock,design --out "$OUT/top_lock"
step model      1 "" python3 model/lut_model.py --self-test

# Design files of the 1.2 GHz grade, and a changed one that must fail
step grades     1 "" python3 checks/grade_designs.py designs/lut_lane.json designs/lut_lane_1200.json --period-ns 0.833333
step grades_top 1 "" python3 checks/grade_designs.py designs/udine_lut.json designs/udine_lut_1200.json --period-ns 0.833333
step grades_bad 1 "" bash -c '! python3 checks/grade_designs.py designs/udine_lut.json designs/udine_lut.json --period-ns 0.833333'

# Constraints and taps of the placed lane, at both grades
step lane_early     1 lane_flow signoff run signoff/lut_lane_1200.toml -j 1 --early build/lut_lane/lut_lane_global_place.def --out "$OUT/lane_early"
step lane_early_941 1 lane_flow signoff run signoff/lut_lane.toml -j 1 --early build/lut_lane/lut_lane_global_place.def --out "$OUT/lane_early_941"

# Constraints of the synthesized top at both grades, on the same views
views=build/ci_views
step top_early      2 top_synth signoff run signoff/udine_lut_1200.toml -j 2 --early $views/udine_lut/synth/udine_lut.v \
                                -D lane_views=$views/lut_lane/abstract --out "$OUT/top_early"
step top_early_941  2 top_synth signoff run signoff/udine_lut.toml -j 2 --early $views/udine_lut/synth/udine_lut.v \
                                -D lane_views=$views/lut_lane/abstract --out "$OUT/top_early_941"

# One reset run of each kind at 1.2 GHz and the bad cases that must fail,
# on release 2.0 and on release 2.1's patched copy. make signoff runs the
# whole set at both grades.
step resets         1 "" make check-resets-ci
step resets_bad     1 "" make check-resets-negative
step resets_eco     1 "" make check-resets-eco2-ci
step resets_eco_bad 1 "" make check-resets-eco2-negative

# Floorplan, scan and threshold targets of the placed lane. The floorplan
# check waits for the top's synthesis, because both make the grade file,
# which two make calls must not rewrite at once.
step floorplan 1 top_synth make ci-floorplan
step spares    1 lane_flow make ci-spares OWN=$OUT/owncheck
step slvt      1 lane_flow python3 checks/slvt_share.py build/lut_lane/synth/lut_lane.v

# SRAM input muxes and read capture of the globally placed lane
step sram_rule 1 lane_flow make check-sram-rule OWN=$OUT/owncheck CHECK_LANE_NETLIST=$OUT/owncheck/netlist/lut_lane.v \
                 CHECK_LANE_DB=build/lut_lane/work/results/asap7/lut_lane/base/3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------

free=("${pool[@]}")
passed=0
failed=0
failures=()

# Verdicts
pass() {
  state[$1]=passed
  passed=$((passed + 1))
  echo "PASS  $1  $2 s"
}

fail() {
  state[$1]=failed
  failed=$((failed + 1))
  failures+=("$1")
  echo "FAIL  $1  $2 s"
  tail -25 "$OUT/$1.log" | sed 's/^/      /'
}

# A step takes its processors from the front of the free list. timeout
# leads a process group of its own, so that a stop reaches every tool below
# it. The closing exit keeps the step's shell from handing its process to
# the command, so that a tool ended by a signal is named in the step's log.
launch() {
  local name=$1 count=${width[$1]}
  local list
  list=$(IFS=,; echo "${free[*]:0:count}")
  free=("${free[@]:count}")
  cpus[$name]=$list
  started[$name]=$SECONDS
  state[$name]=running
  ( export THREADS=$count CPUS=$list
    exec taskset -c "$list" timeout -k 30 "$STEP_LIMIT" bash -c "${command[$name]}; exit"
  ) < /dev/null > "$OUT/$name.log" 2>&1 &
  pid[$name]=$!
}

# Ready steps in table order; a step after a failed one fails unrun
start_ready() {
  local name need ready
  for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    ready=1
    for need in ${after[$name]}; do
      case ${state[$need]} in
        passed) ;;
        failed)
          echo "not run: $need failed" > "$OUT/$name.log"
          fail "$name" 0
          continue 2 ;;
        *) ready=0 ;;
      esac
    done
    if [ "$ready" -eq 1 ] && [ "${width[$name]}" -le "${#free[@]}" ]; then
      launch "$name"
    fi
  done
}

# Stop on interrupt
stop_all() {
  local name
  for name in "${names[@]}"; do
    [ "${state[$name]}" = running ] && kill -TERM "${pid[$name]}" 2>/dev/null
  done
  wait
}
trap 'stop_all; exit 130' INT TERM

# wait -n skips a step that a signal ended, whose status bash has already
# taken, so each pass reads the status of every step that is gone with wait
# PID.
finish_ended() {
  local name status seconds returned
  for name in "${names[@]}"; do
    [ "${state[$name]}" = running ] || continue
    kill -0 "${pid[$name]}" 2>/dev/null && continue
    wait "${pid[$name]}"
    status=$?
    IFS=, read -r -a returned <<< "${cpus[$name]}"
    free+=("${returned[@]}")
    seconds=$((SECONDS - started[$name]))
    if [ "$status" -eq 0 ]; then
      pass "$name" "$seconds"
    else
      [ "$seconds" -lt "$STEP_LIMIT" ] || echo "stopped after $STEP_LIMIT s" >> "$OUT/$name.log"
      fail "$name" "$seconds"
    fi
  done
}

# Main loop
start_ready
while [[ " ${state[*]} " == *" running "* ]]; do
  wait -n
  finish_ended
  start_ready
done

echo "${#failures[@]} failing steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
