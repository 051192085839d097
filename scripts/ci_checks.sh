#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_checks.sh  Checks run on every landing
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

# One named step: its output goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# Steps started in the background, collected later
background() {
  local name=$1
  shift
  ( step "$name" "$@" >"build/ci/$name.result" ) &
  last_job=$!
}

collect() {
  wait
  local file
  for file in build/ci/*.result; do
    cat "$file"
    if grep -q '^PASS' "$file"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    rm -f "$file"
  done
}

# ===========================================================================
# Sources and models
# ===========================================================================

step design_descriptions python3 scripts/design_json.py --check
step model_tests python3 -m pytest -q -p no:cacheprovider model
step floorplan_check_test python3 tests/test_check_floorplan.py
step timing_checks_test python3 tests/test_timing_checks.py
step eco_timing_test python3 tests/test_eco_timing.py
step eco_targets_test python3 tests/test_eco_targets.py
step timer_correlation_test python3 tests/test_timer_correlation.py
step spef_merge_test python3 tests/test_spef_merge.py
step via_enclosure_test python3 tests/test_via_enclosure.py

# ===========================================================================
# Function at every level: lock, design, bench, mutants and coverage
# ===========================================================================

for level in cxp_slice cxp_tracker cxp_top; do
  background "function_$level" signoff run "signoff/$level.toml" -j 2 \
    --only lock,design,bench,mutants,coverage --out "build/signoff/ci_$level"
done

# Reset runs of the RTL bench from random starts, after the sweep's own test
background reset_sweep make -k reset-sweep-test reset-sweep SWEEP=rtl SWEEP_STARTS=300 SWEEP_JOBS=2

# ===========================================================================
# Flow: cxp_slice through global placement with its checks, then every
# level placed, so that the early sign-off and the floorplan check see them
# ===========================================================================

background tracker_place make tracker-place FLOW_THREADS=3
tracker_job=$last_job
step slice_global_place make ci-flow FLOW_THREADS=5
step slice_place make slice-place FLOW_THREADS=5
wait "$tracker_job"
step top_place make top-place TOP_THREADS=6 FLOW_THREADS=6

for level in cxp_slice cxp_tracker cxp_top; do
  background "early_$level" signoff run "signoff/$level.toml" -j 2 \
    --early "build/flow/$level/results/asap7/$level/base/3_place.odb" \
    --out "build/signoff/ci_early_$level"
done
step floorplan_check make check-floorplan

# Scan chains and the four-state reset run on the placed netlists, one
# after the other since both write the netlists
step scan_sim make scan-sim STAGE=3_place
step xcheck make xcheck STAGE=3_place

collect

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
