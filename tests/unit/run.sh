#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/rtl/unit}
mkdir -p "$build"
cd "$root"

rtl_files="rtl/rbin_pkg.sv rtl/rbin_cdc_sync.sv rtl/rbin_cdc_handshake.sv rtl/rbin_clock_gate.sv
  rtl/rbin_sram_256x64.sv rtl/rbin_sram_64x256.sv rtl/rbin_order_fifo.sv rtl/rbin_tu_distributor.sv
  rtl/rbin_coeff_buffer.sv rtl/rbin_engine_fifo.sv rtl/rbin_bin_buffer.sv rtl/rbin_merger.sv rtl/rbin_ctu_counter.sv
  rtl/rbin_regs.sv rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv
  rtl/macros/ICGx1_ASAP7_75t_R.sv"

# crossing tests take the synchronizer that resolves late at random
jitter_tests="tb_cdc_handshake"

tests=${*:-$(cd tests/unit && ls tb_*.sv | sed 's/\.sv$//')}
passed=0
failed=0
for test in $tests; do
  log=$build/$test.log
  files=$rtl_files
  if [[ " $jitter_tests " == *" $test "* ]]; then
    files="$(echo $rtl_files | sed 's#rtl/rbin_cdc_sync.sv#tests/unit/cdc_sync_jitter.sv#')"
  fi
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$test" -Mdir "$build/$test" $files "tests/unit/$test.sv" \
       > "$build/$test.build.log" 2>&1 \
     && "$build/$test/V$test" > "$log" 2>&1 \
     && grep -q "^PASS $test" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "PASS $test"
    passed=$((passed + 1))
  else
    echo "FAIL $test (see $log)"
    grep -m 5 "FAIL\|Error" "$log" "$build/$test.build.log" 2>/dev/null
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
