#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_trainer.sh    Builds and runs the trainer bench on the committed cases
# ----------------------------------------------------------------------------
# Usage: tb/unit/run_trainer.sh [LANES ...]   (default: 2 1; TRAINER_ARGS adds plusargs)

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TRAINER_BUILD:-$root/build/trainer}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lanes_list=${*:-"2 1"}
cases="workload rescue long"
passed=0
failed=0

sources=(
  "$root/rtl/peqt_clock_gate.sv"
  "$root/rtl/peqt_predictor_bank.sv"
  "$root/rtl/peqt_burst_buffer.sv"
  "$root/rtl/peqt_lane.sv"
  "$root/rtl/peqt_regressor.sv"
  "$root/rtl/peqt_scalar_multiplier.sv"
  "$root/rtl/peqt_scalar.sv"
  "$root/rtl/peqt_sequencer.sv"
  "$root/rtl/peqt_compound.sv"
  "$root/rtl/peqt_trainer.sv"
  "$root/tb/unit/sg13g2_slgcp_1.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$root/tb/unit/trainer_tb.sv"
)

for lanes in $lanes_list; do
  object=$build/lanes$lanes
  mkdir -p "$object"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module trainer_tb -GLANES="$lanes" --Mdir "$object" -o trainer_tb "${sources[@]}" \
    > "$object/build.log" 2>&1 || { echo "build failed for $lanes lanes, see $object/build.log"; exit 1; }
  for name in $cases; do
    log=$object/$name.log
    (cd "$root" && "$object/trainer_tb" +case="tests/cases/$name" ${TRAINER_ARGS:-}) > "$log" 2>&1 || true
    if [ "$(tail -n 5 "$log" | grep -c '^BENCH PASS$')" = 1 ] && ! grep -q '^BENCH FAIL\|^ERROR' "$log"; then
      echo "PASS  lanes=$lanes case=$name  $(grep -h '^training:' "$log" | sed 's/.*, //')"
      passed=$((passed + 1))
    else
      echo "FAIL  lanes=$lanes case=$name  (see $log)"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
