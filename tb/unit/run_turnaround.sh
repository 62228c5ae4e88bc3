#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_turnaround.sh    Builds and runs the turnaround bench
# ----------------------------------------------------------------------------
# Usage: tb/unit/run_turnaround.sh [LANES ...]   (default: 2 1; TURNAROUND_ARGS adds plusargs,
#        TURNAROUND_LOG names the run log, run.log by default)

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TURNAROUND_BUILD:-$root/build/turnaround/bench}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lanes_list=${*:-"2 1"}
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
  "$root/tb/unit/turnaround_tb.sv"
)

for lanes in $lanes_list; do
  object=$build/lanes$lanes
  log=$object/${TURNAROUND_LOG:-run.log}
  mkdir -p "$object"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module turnaround_tb -GLANES="$lanes" --Mdir "$object" -o turnaround_tb "${sources[@]}" \
    > "$object/build.log" 2>&1 || { echo "build failed for $lanes lanes, see $object/build.log"; exit 1; }

  # The bench exits 0 whatever it finds, so the verdict is read from its log
  (cd "$root" && "$object/turnaround_tb" +case=tests/cases/workload ${TURNAROUND_ARGS:-}) > "$log" 2>&1 || true
  if [ "$(grep -c '^TURNAROUND PASS$' "$log")" = 1 ] && ! grep -q '^ERROR\|^TURNAROUND FAIL' "$log"; then
    echo "PASS  lanes=$lanes  $(grep -h '^turnaround: worst' "$log" | sed 's/^turnaround: //' | paste -sd ';' | sed 's/;/; /')"
  else
    echo "FAIL  lanes=$lanes  (see $log)"
    grep -m 3 '^ERROR' "$log" || true
    failed=$((failed + 1))
  fi
done
[ "$failed" = 0 ]
