#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_store.sh    Lint and unit tests of capture and tap store
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/store}
JOBS=${JOBS:-2}
SEEDS=${SEEDS:-"1 2 3"}
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

if ! command -v verilator >/dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi
for model in RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  if [ ! -f "$SRAM/$model" ]; then
    echo "FAIL: SRAM model $SRAM/$model not found"
    exit 1
  fi
done

cd "$ROOT"
mkdir -p "$BUILD"

# ============================================================================
# Sources
# ============================================================================

CAPTURE_RTL="rtl/peqt_pkg.sv rtl/peqt_capture.sv"
CAPTURE_MODELS="rtl/peqt_burst_buffer.sv $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v
                $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
TAPSTORE_RTL="rtl/peqt_pkg.sv rtl/peqt_tapstore.sv rtl/peqt_tap_arbiter.sv rtl/peqt_result_port.sv
              rtl/peqt_tap_bank.sv rtl/peqt_clock_gate.sv"
TAPSTORE_MODELS="tb/unit/sg13g2_slgcp_1.v $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v
                 $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# ============================================================================
# Lint
# ============================================================================

lint() {
  local top=$1
  shift
  if ! verilator --lint-only -Wall +define+FUNCTIONAL tb/unit/store_lint.vlt --top "$top" "$@" \
       >"$BUILD/lint_$top.log" 2>&1; then
    cat "$BUILD/lint_$top.log"
    fail "lint of $top"
  fi
}

lint peqt_capture $CAPTURE_RTL
lint peqt_tapstore $TAPSTORE_RTL $TAPSTORE_MODELS

# ============================================================================
# Unit benches
# ============================================================================

# The tap store bench is built without splitting functions, which Verilator
# 5.046 gets wrong for forks inside a long initial block
build() {
  local bench=$1
  shift
  if ! verilator --binary --timing -j "$JOBS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --output-split 0 --output-split-cfuncs 0 +define+FUNCTIONAL \
       --top "${bench}_tb" -Mdir "$BUILD/$bench" -o "${bench}_tb" "$@" tb/unit/${bench}_tb.sv \
       >"$BUILD/build_$bench.log" 2>&1; then
    tail -n 30 "$BUILD/build_$bench.log"
    fail "build of ${bench}_tb"
    return 1
  fi
}

run() {
  local bench=$1
  local seed
  for seed in $SEEDS; do
    local log=$BUILD/${bench}_seed$seed.log
    timeout 300 "$BUILD/$bench/${bench}_tb" +seed="$seed" >"$log" 2>&1
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "ERROR" "$log"; then
      echo "pass: ${bench}_tb +seed=$seed"
    else
      grep -E "ERROR|BENCH" "$log" | head -n 20
      fail "${bench}_tb +seed=$seed (log $log)"
    fi
  done
}

build peqt_capture $CAPTURE_RTL $CAPTURE_MODELS && run peqt_capture
build peqt_tapstore $TAPSTORE_RTL $TAPSTORE_MODELS && run peqt_tapstore

if [ "$failures" -ne 0 ]; then
  echo "run_store.sh: $failures failure(s)"
  exit 1
fi
echo "run_store.sh: all passed"
