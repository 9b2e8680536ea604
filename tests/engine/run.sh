#!/bin/sh
# builds the engine harness and runs every case under several back-pressure and reset settings
set -e
cd "$(dirname "$0")/../.."
out=${ENGINE_BUILD:-build/engine/sim}
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module engine_tb -Mdir "$out" \
  rtl/rbin_pkg.sv rtl/rbin_engine*.sv rtl/rbin_clock_gate.sv rtl/macros/ICGx1_ASAP7_75t_R.sv \
  tests/engine/engine_tb.sv > "$out.log" 2>&1 || { tail -n 20 "$out.log"; exit 1; }

cases=${ENGINE_CASES:-"directed sizes budget empty_ctu long_short stalls regs reset workload"}
failed=0
run() {
  if ! "$out/Vengine_tb" "$@" > "$out.run.log" 2>&1 || ! grep -q "^PASS" "$out.run.log"; then
    echo "FAIL $*"
    grep -m 12 "MISMATCH\|ERROR\|slot\|FAIL" "$out.run.log" || tail -n 5 "$out.run.log"
    failed=$((failed + 1))
  else
    echo "pass $* $(grep 'FIGURE cycles_per_tu' "$out.run.log" | cut -d' ' -f3) cycles/TU"
  fi
}

for name in $cases; do
  run +case=$name +space=100 +seed=1
  run +case=$name +space=70 +seed=2
  run +case=$name +space=20 +seed=3 +gap=5
  run +case=$name +space=3 +seed=4
  run +case=$name +space=90 +seed=5 +gap=200
  run +case=$name +space=100 +seed=6 +refuse=30
  run +case=$name +space=70 +seed=7 +refuse=80
done

# a core reset at several points of a long case, and right after the first TU starts
for at in 5 40 300 1234 5000 20011; do
  run +case=workload +space=60 +seed=$at +reset_at=$at
  run +case=workload +space=60 +seed=$at +reset_at=$at +refuse=50
done
run +case=reset +space=50 +seed=9 +reset_at=777

echo "$failed failed"
[ "$failed" -eq 0 ]
