#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_mutants.sh    Runs the top bench on RTL copies with known faults
# ----------------------------------------------------------------------------
# Usage: tb/run_mutants.sh [NAME ...]   (default: every fault below)
#
# Each fault is applied to a copy of rtl/ under the build folder, never to
# rtl/ itself. The unchanged copy must pass the fault's run and every faulty
# copy must fail it, so an edit that no longer applies is a failure too.

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/mut/faults}
JOBS=${JOBS:-3}
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

failures=0

fail() {
  echo "FAIL  $*"
  failures=$((failures + 1))
}

if ! command -v verilator >/dev/null; then
  echo "FAIL  verilator not found"
  exit 1
fi

MODELS=(
  "$ROOT/tb/unit/sg13g2_slgcp_1.v"
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${MODELS[@]}"; do
  if [ ! -f "$model" ]; then
    echo "FAIL  model $model not found"
    exit 1
  fi
done

mapfile -t RTL < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
                   "$ROOT/design.json")

# ============================================================================
# Faults
# ============================================================================

# name | file | line | text on that line | replacement | run
FAULTS=(
  "fill_target|peqt_capture.sv|191|(training & ~training_index)|(training \\& ~1'b1)|+test=capture_rules"
  "flag_restore|peqt_lane.sv|117|flag_restore <= equalizer_restore;|flag_restore <= flag_restore;|+test=rescue"
  "checkpoint_pending|peqt_lane.sv|335|checkpoint_held && tags\\[8\\].pass == PASS_UPDATE &&|!(checkpoint_held \\&\\& tags[8].pass == PASS_UPDATE) \\&\\&|+test=rescue"
  "failed_counter_clock|peqt_core_regs.sv|319|peqt_event_counter u_failed_counter|peqt_event_counter_inverted u_failed_counter|+test=events +phase=0"
)

# The failed-burst counter of the last fault takes its clock gate on the
# inverted core clock, so it counts half a cycle early
inverted_counter() {
  cat <<'EOF'

module peqt_event_counter_inverted (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count,
  output logic [15:0] value
);

  logic count_clk;

  sg13g2_slgcp_1 u_cell (
    .CLK  (~clk),
    .GATE (count),
    .SCE  (scan_en),
    .GCLK (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= value + 16'd1;
    end
  end

endmodule
EOF
}

# ============================================================================
# Build and run
# ============================================================================

build() {
  local folder=$1
  local sources=()
  for file in "${RTL[@]}"; do
    sources+=("$folder/rtl/$(basename "$file")")
  done
  (cd "$ROOT" && verilator --binary --timing -j "$JOBS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -DFUNCTIONAL --x-initial unique --x-assign unique --top-module peqt_tb --Mdir "$folder/obj" -o bench \
     "${MODELS[@]}" "${sources[@]}" tb/peqt_tb.sv) > "$folder/build.log" 2>&1
}

# Passes only when the last printed line is BENCH PASS and nothing failed
bench_passes() {
  local folder=$1 log=$2
  shift 2
  (cd "$ROOT" && timeout 300 "$folder/obj/bench" "$@" +period_ns=8.474) > "$log" 2>&1
  [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"
}

selected=("$@")
mkdir -p "$BUILD"

base=$BUILD/unchanged
rm -rf "$base"
mkdir -p "$base"
cp -r "$ROOT/rtl" "$base/rtl"
if ! build "$base"; then
  echo "FAIL  build of the unchanged copy, see $base/build.log"
  exit 1
fi

for fault in "${FAULTS[@]}"; do
  IFS='|' read -r name file line text replacement run <<< "$fault"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $name "* ]]; then
    continue
  fi
  read -r -a plusargs <<< "$run"

  if ! bench_passes "$base" "$base/$name.log" "${plusargs[@]}"; then
    fail "$name: run $run fails on the unchanged copy, see $base/$name.log"
    continue
  fi

  folder=$BUILD/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$ROOT/rtl" "$folder/rtl"
  sed -i "${line}s/${text//\//\\/}/${replacement//\//\\/}/" "$folder/rtl/$file"
  if cmp -s "$ROOT/rtl/$file" "$folder/rtl/$file"; then
    fail "$name: the edit no longer applies to $file line $line"
    continue
  fi
  if [ "$name" = failed_counter_clock ]; then
    inverted_counter >> "$folder/rtl/peqt_event_counter.sv"
  fi
  if ! build "$folder"; then
    fail "$name: build failed, see $folder/build.log"
    continue
  fi
  if bench_passes "$folder" "$folder/run.log" "${plusargs[@]}"; then
    fail "$name: run $run passes with the fault in place"
  else
    echo "PASS  $name: caught by $run ($(grep -m 1 'BENCH FAIL' "$folder/run.log" | cut -c 1-100))"
  fi
done

[ "$failures" = 0 ]
