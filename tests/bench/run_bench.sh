#!/bin/bash
# Builds the top-level bench with Verilator and runs every sign-off run from
# the repository root. Usage: tests/bench/run_bench.sh [RUN ...], where RUN is
# a test name such as stalls or "stalls +seed=2"; with none, all of them run.
# SOURCES names the folder that holds rtl/ and tb/ (the repository root by
# default; build/idle_src for the revised levels' patched copies).
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/tb/verilator}
period_ns=${PERIOD_NS:-1.25}
threads=${THREADS:-4}
src=${SOURCES:+$SOURCES/}

files=("${src}rtl/rbin_pkg.sv")
for f in "$src"rtl/*.sv; do
  [[ $f == "${src}rtl/rbin_pkg.sv" ]] || files+=("$f")
done
files+=("$src"rtl/macros/*.sv "$src"tb/*.sv)

runs=("+test=workload" "+test=stalls +seed=1" "+test=stalls +seed=2" "+test=sizes"
      "+test=budget" "+test=directed" "+test=long_short" "+test=queues"
      "+test=core_reset" "+test=fabric_reset" "+test=empty_ctu" "+test=regs")
if [[ $# -gt 0 ]]; then
  runs=()
  for run in "$@"; do
    runs+=("+test=${run}")
  done
fi

mkdir -p "$build/logs"
echo "building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    --top-module whitefish_rbin_tb -Mdir "$build/obj" -o bench "${files[@]}" \
    > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
  log="$build/logs/${name}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" $run "+period_ns=$period_ns" > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [[ $verdict == "BENCH PASS" ]] || failed=$((failed + 1))
  printf '%-24s %7.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  grep -E '^(FIGURE|ERROR)' "$log" | grep -v 'FIGURE cycles' | head -5 | sed 's/^/    /'
done
printf 'all runs: %.2f s, %d of %d failed\n' "$total" "$failed" "${#runs[@]}"
[[ $failed -eq 0 ]]
