#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh    Runs each integration check and counts the results
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $LOG_DIR/$name.log:"
    tail -n 25 "$LOG_DIR/$name.log" | sed 's/^/      /'
  fi
}


# ============================================================================
# Steps
# ============================================================================

step model        python3 -m pytest -q model/test_model.py
step units        bash -c "tb/unit/run_store.sh && tb/unit/run_regs.sh && tb/unit/run_access.sh && tb/unit/run_access.sh --bad"
step function     make ci-function
step faults       make bench-faults
step flow         make ci-flow
step floorplan    make ci-floorplan-check
step constraints  make ci-constraints-check-bad
step equivalence  make ci-equivalence
step xcheck       make ci-xcheck ci-xcheck-bad
step equiv-bad    make ci-equivalence-bad
step early        make ci-early
step route        make final groute clock-report ci-final-check
step scan         make scan-shift scan-shift-bad
step views        make views
step power        make ci-power
step eco-units    make eco-units eco-bench-bad
step eco-function signoff run signoff/peqt.toml -D revision=eco --only lock,design,bench --out build/ci/eco_function
step eco-layout   make eco-final eco-checks
step eco-proof    make eco-equivalence eco-equivalence-bad eco-equivalence-arbiter eco-equivalence-arbiter-bad
step eco-views    make views-eco

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
