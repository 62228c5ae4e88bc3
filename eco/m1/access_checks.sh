#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# access_checks.sh    The metal revisions' access bench on RTL it must refuse
# ----------------------------------------------------------------------------
# Usage: eco/m1/access_checks.sh unfixed  LABEL FIXED_COPY UNFIXED_COPY OUT DEFINES
#        eco/m1/access_checks.sh polarity LABEL FIXED_COPY -            OUT DEFINES
#
# unfixed:  each new or changed case of the bench (the bench of the copies,
#           patched by eco/m1/bench.patch) runs on the unfixed copy, whose RTL
#           is the revision's without eco/m1/rtl.patch, where it must fail with
#           the messages that name the change, and on the fixed copy, where it
#           must pass. Both runs' logs stay in OUT.
# polarity: the fixed copy's RTL with the fix's gate inverted (& clear_grant)
#           must fail grant_meets_compounding with the hang message.
# Builds and runs as tb/unit/run_access.sh does; called by eco/m1.mk.

set -u

mode=$1
label=$2
fixed=$3
unfixed=$4
out=$5
defines=${6:-}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rtl_files=(peqt_pkg.sv peqt_sync.sv peqt_reset_sync.sv peqt_clock_gate.sv peqt_event_counter.sv
           peqt_ahb.sv peqt_core_regs.sv peqt_tapstore.sv peqt_tap_arbiter.sv peqt_result_port.sv
           peqt_tap_bank.sv)

# Build into folder $1 the bench of copy $2 on the RTL folder $3
build() {
  local folder=$1
  local copy=$2
  local rtl=$3
  local sources=()
  local file
  for file in "${rtl_files[@]}"; do
    sources+=("$rtl/$file")
  done
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       +define+FUNCTIONAL $defines --top peqt_access_tb -Mdir "$folder/obj" -o peqt_access_tb \
       "${sources[@]}" "$copy/tb/unit/sg13g2_slgcp_1.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
       "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$copy/tb/unit/peqt_access_tb.sv" \
       > "$folder/build.log" 2>&1; then
    tail -n 20 "$folder/build.log"
    echo "m1: $label: the bench does not build in $folder"
    return 1
  fi
}

# Run case $2 on seed 1 of the bench built in $1 into log $3; status 0 on a pass
run() {
  timeout 300 "$1/obj/peqt_access_tb" +seed=1 +case="$2" > "$3" 2>&1
  [ "$(grep -v '^- ' "$3" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'ERROR' "$3"
}

# Messages that each case must give on the unfixed RTL
declare -A expected
expected[clear_then_previous]="d = 0: compounding accepted 0 cycles after the clear's first grant, not 12
d = 0: compounding read word 1 as
compounding raised in q+0 beside another bank's clear accepted in q+0, not q+12"
expected[grant_meets_compounding]="same slot: compounding raised in the clear's first-grant cycle accepted in q+0, not q+12
same slot: compounding read word 1 as
same bank: compounding raised in the clear's first-grant cycle accepted in q+0, not q+12
other bank: compounding raised in the clear's first-grant cycle accepted in q+0, not q+12"
cases=(clear_then_previous grant_meets_compounding)

rm -rf "$out/$mode"
mkdir -p "$out/$mode"
failures=0

# ============================================================================
# New and changed cases on the unfixed RTL and on the fixed RTL
# ============================================================================

if [ "$mode" = unfixed ]; then
  build "$out/$mode/fixed" "$fixed" "$fixed/rtl" &
  fixed_job=$!
  build "$out/$mode/unfixed" "$unfixed" "$unfixed/rtl" || exit 1
  wait $fixed_job || exit 1
  if cmp -s "$fixed/rtl/peqt_tapstore.sv" "$unfixed/rtl/peqt_tapstore.sv"; then
    echo "m1: $label: the fixed and unfixed copies have the same tap store"
    exit 1
  fi
  for case_name in "${cases[@]}"; do
    unfixed_log=$out/$mode/unfixed.$case_name.log
    fixed_log=$out/$mode/fixed.$case_name.log
    if run "$out/$mode/unfixed" "$case_name" "$unfixed_log"; then
      echo "FAIL: $label: $case_name passed on the unpatched RTL (log $unfixed_log)"
      failures=$((failures + 1))
    else
      while IFS= read -r message; do
        if grep -qF "ERROR $case_name: $message" "$unfixed_log"; then
          echo "fails as it must: $label unpatched, $case_name: $(grep -m1 -oF "ERROR $case_name: $message" "$unfixed_log")"
        else
          echo "FAIL: $label: $case_name on the unpatched RTL lacks \"$message\" (log $unfixed_log)"
          failures=$((failures + 1))
        fi
      done <<< "${expected[$case_name]}"
      echo "        ($(grep -c ' ERROR ' "$unfixed_log") errors in $unfixed_log)"
    fi
    if run "$out/$mode/fixed" "$case_name" "$fixed_log"; then
      echo "passes: $label patched, $case_name ($(grep -m1 'checks,' "$fixed_log"))"
    else
      grep -m 5 -E 'ERROR|BENCH' "$fixed_log"
      echo "FAIL: $label: $case_name failed on the patched RTL (log $fixed_log)"
      failures=$((failures + 1))
    fi
  done
  if [ "$failures" -ne 0 ]; then
    echo "m1: $label: $failures checks of the unpatched and patched runs failed"
    exit 1
  fi
  echo "m1: $label: every new or changed case fails on the unpatched RTL and passes on the patched one"
  exit 0
fi

# ============================================================================
# The fix's gate with the wrong polarity
# ============================================================================

if [ "$mode" = polarity ]; then
  folder=$out/$mode
  mkdir -p "$folder/rtl"
  cp "$fixed"/rtl/*.sv "$folder/rtl/"
  sed 's/^\( *\)& ~clear_grant$/\1\& clear_grant/' "$fixed/rtl/peqt_tapstore.sv" > "$folder/rtl/peqt_tapstore.sv"
  if [ "$(diff "$fixed/rtl/peqt_tapstore.sv" "$folder/rtl/peqt_tapstore.sv" | grep -c '^>')" -ne 1 ]; then
    echo "m1: $label: the fix's gate was not found to invert"
    exit 1
  fi
  build "$folder" "$fixed" "$folder/rtl" || exit 1
  log=$folder/grant_meets_compounding.log
  message="not accepted within 40 cycles of its request (hang)"
  if run "$folder" grant_meets_compounding "$log"; then
    echo "m1: $label: the bench passed the gate of wrong polarity (log $log)"
    exit 1
  fi
  if ! grep -qF "$message" "$log"; then
    grep -m 5 -E 'ERROR|BENCH' "$log"
    echo "m1: $label: the gate of wrong polarity failed for another reason (log $log)"
    exit 1
  fi
  echo "refused: $label, & clear_grant ($(grep -c ' ERROR ' "$log") errors, among them: $(grep -m1 "$message" "$log" | sed 's/^.* ERROR //'))"
  echo "m1: $label: the wrong polarity is refused, as it must be"
  exit 0
fi

echo "m1: unknown mode $mode"
exit 1
