#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_access.sh    Build and run the tap bank access bench
# ----------------------------------------------------------------------------
# Usage: tb/unit/run_access.sh [--bad] [SEED ...]
# ACCESS_DEFINES adds defines (+define+ECO_REVISION for the ECO copy), and
# BUILD_DIR moves the build folder.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=checks
if [ "${1:-}" = "--bad" ]; then
  mode=bad
  shift
fi
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2)
fi

build=${BUILD_DIR:-$root/build/access}
defines=${ACCESS_DEFINES:-}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if ! command -v verilator >/dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi
for model in RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  if [ ! -f "$sram/$model" ]; then
    echo "FAIL: SRAM model $sram/$model not found"
    exit 1
  fi
done

# ============================================================================
# Sources
# ============================================================================

rtl_files=(peqt_pkg.sv peqt_sync.sv peqt_reset_sync.sv peqt_clock_gate.sv peqt_event_counter.sv
           peqt_ahb.sv peqt_core_regs.sv peqt_tapstore.sv peqt_tap_arbiter.sv peqt_result_port.sv
           peqt_tap_bank.sv)
models=(tb/unit/sg13g2_slgcp_1.v "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Build into folder $1 with $2 jobs and the RTL of folder rtl/, or of folder
# $3 for the files that it holds. A run takes seconds, so the C++ is built
# without optimization, which halves the build. On one thread the build is
# faster with the C++ in one file.
build() {
  local folder=$1
  local jobs=$2
  local replacements=${3:-}
  local sources=()
  local split=()
  local file
  if [ "$jobs" -eq 1 ]; then
    split=(--output-split 0 --output-split-cfuncs 0)
  fi
  for file in "${rtl_files[@]}"; do
    if [ -n "$replacements" ] && [ -f "$replacements/$file" ]; then
      sources+=("$replacements/$file")
    else
      sources+=("rtl/$file")
    fi
  done
  mkdir -p "$folder"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       "${split[@]}" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       +define+FUNCTIONAL $defines --top peqt_access_tb -Mdir "$folder/obj" -o peqt_access_tb \
       "${sources[@]}" "${models[@]}" tb/unit/peqt_access_tb.sv > "$folder/build.log" 2>&1; then
    tail -n 30 "$folder/build.log"
    echo "FAIL: build of peqt_access_tb in $folder"
    return 1
  fi
}

# Run seed $2 of the bench in folder $1 with plusargs $3; status 0 on a pass
run() {
  local folder=$1
  local seed=$2
  local plusargs=${3:-}
  local log=$folder/seed$seed.log
  timeout 300 "$folder/obj/peqt_access_tb" +seed="$seed" $plusargs > "$log" 2>&1
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'ERROR' "$log"
}

# ============================================================================
# Checks on the RTL
# ============================================================================

if [ "$mode" = checks ]; then
  build "$build" 4 || exit 1
  failed=0
  for seed in "${seeds[@]}"; do
    if run "$build" "$seed"; then
      echo "pass: peqt_access_tb ${defines:-base} +seed=$seed ($(grep -m1 'checks,' "$build/seed$seed.log"))"
    else
      grep -m 10 -E 'ERROR|BENCH' "$build/seed$seed.log"
      echo "FAIL: peqt_access_tb ${defines:-base} +seed=$seed (log $build/seed$seed.log)"
      failed=$((failed + 1))
    fi
  done
  [ "$failed" -eq 0 ] || exit 1
  echo "run_access.sh: all passed"
  exit 0
fi

# ============================================================================
# Wrong RTL
# ============================================================================

# Each broken copy is one edit of an RTL file. The bench must fail on it in
# the named case with the named message. Up to four copies are built and run
# at once, one thread each.

# Arguments: name, RTL file, sed program, case, expected message. The result
# line goes to the copy's folder.
broken_copy() {
  local name=$1
  local file=$2
  local program=$3
  local case_name=$4
  local message=$5
  local folder=$build/bad/$name
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  sed "$program" "rtl/$file" > "$folder/rtl/$file"
  if cmp -s "rtl/$file" "$folder/rtl/$file"; then
    echo "FAIL: $name: no line found to edit in rtl/$file" > "$folder/result"
  elif ! build "$folder" 1 "$folder/rtl" > "$folder/build.out"; then
    echo "FAIL: $name: build failed (log $folder/build.log)" > "$folder/result"
  elif run "$folder" 1 "+case=$case_name"; then
    echo "FAIL: $name: the bench passed on the broken copy" > "$folder/result"
  elif ! grep -q "ERROR $case_name: $message" "$folder/seed1.log"; then
    { grep -m 5 -E 'ERROR|BENCH' "$folder/seed1.log"
      echo "FAIL: $name: the bench failed for another reason (log $folder/seed1.log)"; } > "$folder/result"
  else
    echo "refused: $name ($(grep -c ' ERROR ' "$folder/seed1.log") errors, among them: $(grep -m1 -o "ERROR $case_name: $message.*" "$folder/seed1.log"))" \
      > "$folder/result"
  fi
}

names=()
start_copy() {
  names+=("$1")
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  broken_copy "$@" &
}

start_copy abandoned-ignored peqt_core_regs.sv \
  's/access_acknowledge <= ~abandoned & ~withdrawn;/access_acknowledge <= ~withdrawn;/' \
  abandoned_read "acknowledge rose for an access seen withdrawn"
start_copy early-clear-answer peqt_core_regs.sv \
  's/respond <= (start & ~tap_start & ~clear_start)/respond <= (start \& ~tap_start)/' \
  clear_ahead_of_read "SLOT_CLEAR write ended before the acknowledge"
start_copy no-clear-interlock peqt_tapstore.sv \
  '/assign previous_accept/,/;/s/ *& (clear_word == .0);/;/' \
  clear_then_previous "compounding accepted while a clear is part-way"
start_copy clear-over-writeback peqt_tap_arbiter.sv \
  '/assign clear_grants/,/;/s/ *& ~writeback_claims$//' \
  clear_ahead_of_read "clear granted while write-back claims its bank"
start_copy no-clear-restart peqt_tap_arbiter.sv \
  's/assign clear_preempted = .*/assign clear_preempted = 1'"'"'b0;/' \
  clear_ahead_of_read "clear not preempted in q+11"
start_copy clear-over-compounding peqt_tap_arbiter.sv \
  '/assign clear_grants/,/;/s/ *& ~previous_requests$//' \
  clear_then_previous "clear granted while compounding reads its bank"
start_copy abandoned-clear-dropped peqt_core_regs.sv \
  's/end else if (clear_finish) begin/end else if (clear_finish | withdrawn) begin/' \
  abandoned_read "abandoned clear not done in W+13"
start_copy one-cycle-error peqt_ahb.sv \
  "/if (core_in_reset) begin/s/begin/begin hreadyout <= 1'b1;/" \
  late_core_reset "ERROR response without its first cycle"
start_copy read-data-kept peqt_core_regs.sv \
  's/access_read_data <= .0;/access_read_data <= access_read_data;/' \
  late_core_reset "tap read: no fall in g+6 to g+9 ended OKAY with zero"
if [[ "$defines" == *ECO_REVISION* ]]; then
  start_copy eco-wait-one peqt_tap_arbiter.sv \
    "s/(tap_wait == 2'd2)/(tap_wait == 2'd1)/" \
    abandoned_read "abandoned read granted in a+1, expected a+2"
fi
wait

bad_failures=0
for name in "${names[@]}"; do
  if [ -f "$build/bad/$name/result" ]; then
    cat "$build/bad/$name/result"
  else
    echo "FAIL: $name: no result"
  fi
  if ! grep -q '^refused:' "$build/bad/$name/result" 2>/dev/null; then
    bad_failures=$((bad_failures + 1))
  fi
done
if [ "$bad_failures" -ne 0 ]; then
  echo "run_access.sh --bad: $bad_failures broken copies not refused as expected"
  exit 1
fi
echo "run_access.sh --bad: every broken copy refused with its message"
