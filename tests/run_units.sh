#!/usr/bin/env bash
# Unit testbenches in Verilator

set -u
cd "$(dirname "$0")/.."

build=${UNIT_BUILD:-build/unit}
jobs=3
packages=$(ls rtl/*_pkg.sv)
modules=$(ls rtl/*.sv | grep -v '_pkg\.sv$')
models=$(ls sim/*.sv)
failed=0

# Build and run each unit bench, which ends with PASS or FAIL and its unit's name
for bench in tests/unit/*_tb.sv; do
  top=$(basename "$bench" .sv)
  unit=${top%_tb}
  echo "running $top"
  rm -rf "$build/$top"
  mkdir -p "$build/$top"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --top-module "$top" --Mdir "$build/$top" -o sim -j "$jobs" \
      $packages $modules $models "$bench" > "$build/$top/build.log" 2>&1; then
    echo "FAIL  $unit: does not build, see $build/$top/build.log"
    failed=$((failed + 1))
    continue
  fi
  timeout 120 "$build/$top/sim" > "$build/$top/run.log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -qx "PASS $unit" "$build/$top/run.log" && ! grep -q '^FAIL\|%Error' "$build/$top/run.log"; then
    echo "PASS  $unit"
  else
    echo "FAIL  $unit: exit $code, see $build/$top/run.log"
    grep -m 3 '^FAIL\|%Error' "$build/$top/run.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

echo "$failed unit benches failed"
[ $failed -eq 0 ]
