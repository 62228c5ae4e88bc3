#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_regs.sh    Build and run the register unit bench
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/regs/unit}
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5 6 7 8)
fi

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -f tb/unit/regs.f --top-module peqt_regs_tb \
  --Mdir "$build/obj" -o peqt_regs_tb > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "unit bench build failed"
  exit 1
}

passed=0
failed=0
for seed in "${seeds[@]}"; do
  log="$build/seed_$seed.log"
  if timeout 300 "$build/obj/peqt_regs_tb" +seed="$seed" +verilator+error+limit+50 \
       > "$log" 2>&1 &&
     grep -q '^BENCH PASS$' "$log" && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    echo "seed $seed: pass ($(grep -m1 'checks,' "$log"))"
  else
    failed=$((failed + 1))
    echo "seed $seed: FAIL, see $log"
    grep -m 10 -e '%Error' -e 'BENCH' "$log" || true
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
