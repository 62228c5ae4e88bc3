#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh    Runs each integration check and counts the results
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
rm -f "$LOG_DIR"/*.result

# The sign-off command's mutant check writes each bench run's time-limit
# script in one thread while other threads start processes, which can hold
# the script open for writing when it is started; it then ends with ERROR
# and "Text file busy" before any mutant is run. A step whose log shows
# that message is run once more from the start; the first log is kept
# beside the second and the result line says so. No other failure is
# repeated, and the second verdict stands, whatever it is.
TOOL_RACE='Text file busy'

# Runs one step and appends its result line to the group's file
step() {
  local name=$1
  shift
  local start=$SECONDS
  local again=""
  "$@" >"$LOG_DIR/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "$TOOL_RACE" "$LOG_DIR/$name.log"; then
    mv "$LOG_DIR/$name.log" "$LOG_DIR/$name.first.log"
    again=", run twice: the first run ended on the sign-off tool's race ($TOOL_RACE), see $LOG_DIR/$name.first.log"
    "$@" >"$LOG_DIR/$name.log" 2>&1
    status=$?
  fi
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name  ($((SECONDS - start)) s$again)" >>"$LOG_DIR/$group.result"
  else
    {
      echo "FAIL  $name  ($((SECONDS - start)) s$again), last lines of $LOG_DIR/$name.log:"
      tail -n 25 "$LOG_DIR/$name.log" | sed 's/^/      /'
    } >>"$LOG_DIR/$group.result"
  fi
}

# ============================================================================
# Groups
# ============================================================================

# The groups share no build folder, so they run side by side. The ECO's
# steps each stay in one group, as they share its patched sources. Routing,
# the ECO layouts and their proofs, the views and the power checks run in
# make release, with every other check on the routed layouts.

benches() {
  group=benches
  step model        python3 -m pytest -q model/test_model.py
  step units        bash -c "tb/unit/run_store.sh && tb/unit/run_regs.sh && tb/unit/run_access.sh && tb/unit/run_access.sh --bad"
  step turnaround   make turnaround-bench
  step antenna-bad  make antenna-strict-bad
}

function_checks() {
  group=function_checks
  step function     make ci-function
  step faults       make bench-faults
  step read-gate    make read-gate-check read-gate-check-bad
  step defects      make defect-tests defect-tests-unmended
  step mutant-proof make mutant-proof mutant-proof-bad
}

derivative_sources() {
  group=derivative_sources
  step peqt2-source make derivative-sources-check derivative-sources-check-bad
  step peqt2-bench  make derivative-benches derivative-benches-bad
  step peqt2-xcheck make DESIGN=peqt2 ci-xcheck ci-xcheck-bad
  step peqt2-func   make DESIGN=peqt2 ci-function
}

one_lane() {
  group=one_lane
  step flow         make FLOW_THREADS=4 ci-flow
  step floorplan    make FLOW_THREADS=4 ci-floorplan-check
  step constraints  make ci-constraints-check-bad
  step equivalence  make ci-equivalence
  step xcheck       make ci-xcheck ci-xcheck-bad
  step equiv-bad    make ci-equivalence-bad
  step early        make ci-early
  step eco-function signoff run signoff/peqt.toml -D revision=eco --only lock,design,bench --out build/ci/eco_function
}

eco_units() {
  group=eco_units
  step eco-units    make eco-units eco-bench-bad
}

two_lane() {
  group=two_lane
  step peqt2-flow   make DESIGN=peqt2 FLOW_THREADS=4 ci-flow ci-floorplan-check
  step peqt2-equivalence make DESIGN=peqt2 ci-equivalence
  step peqt2-early  make DESIGN=peqt2 ci-early
  step peqt2-eco-function bash -c "make DESIGN=peqt2 eco-source && signoff run signoff/peqt2.toml \
                      -D revision=eco --only lock,design,bench --out build/peqt2/ci/eco_function"
}

groups="benches function_checks derivative_sources one_lane eco_units two_lane"
for group in $groups; do
  "$group" &
done
wait

# ============================================================================
# Results
# ============================================================================

passed=0
failed=0
for group in $groups; do
  echo "$group:"
  cat "$LOG_DIR/$group.result"
  passed=$((passed + $(grep -c '^PASS' "$LOG_DIR/$group.result")))
  failed=$((failed + $(grep -c '^FAIL' "$LOG_DIR/$group.result")))
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: $(grep -h '^FAIL' "$LOG_DIR"/*.result | awk '{ print $2 }' | xargs)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
