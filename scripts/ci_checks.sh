#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_checks.sh  Checks run on every landing
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# reference model
step model_tests python3 -m pytest -q model

# function at every level
for level in cxp_slice cxp_tracker cxp_top; do
  step signoff_function_$level signoff run signoff/$level.toml -j "$THREADS" \
    --only lock,design,bench,mutants --out build/signoff/ci_$level
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
