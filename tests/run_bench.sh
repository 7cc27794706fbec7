#!/usr/bin/env bash
# Testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=0.943
jobs=3

# Take the runs from the design description, as sign-off does
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench runs found in design.json"
  exit 1
fi

# Collect the sources, packages first
packages=$(ls rtl/*_pkg.sv)
modules=$(ls rtl/*.sv | grep -v '_pkg\.sv$')
models=$(ls sim/*.sv)

# Build the bench as sign-off does
echo "building the testbench in $build"
mkdir -p "$build"
verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
  --top-module pisolite_npu_tb --prefix Vbench -o bench --Mdir "$build/obj" \
  $packages $modules $models tb/pisolite_npu_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '^%Error' "$build/build.log"
  echo "the testbench does not build; see $build/build.log"
  exit 1
fi
make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$build/compile.log" 2>&1
if [ $? -ne 0 ]; then
  echo "the testbench does not compile; see $build/compile.log"
  exit 1
fi

# Run each entry from the project root, the clock period last
passed=0
failed=0
total_cpu=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  prlimit --core=0 "$build/obj/bench" +verilator+seed+1 $run +period_ns=$period_ns > "$log" 2>&1
  code=$?
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  cpu=${cpu:-0}
  total_cpu=$(echo "$total_cpu + $cpu" | bc)
  cycles=$(sed -n 's/^\([0-9]*\) clk cycles.*/\1/p' "$log" | tail -1)

  # Judge the run: its last line before the simulator's report is BENCH PASS, with no failure anywhere
  verdict=$(sed '/^- .*Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | grep -v '^FIGURE ' | grep -v '^\s*$' | tail -1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|\$readmem file not found' "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-24s %8s cycles %7.2f s\n" "$name" "${cycles:-?}" "$cpu"
  else
    failed=$((failed + 1))
    printf "FAIL  %-24s %8s cycles %7.2f s  see %s\n" "$name" "${cycles:-?}" "$cpu" "$log"
    grep -m 3 -E 'MISMATCH|%Error|%Fatal' "$log" | sed 's/^/      /'
  fi
  grep '^FIGURE ' "$log" | sed 's/^/      /'
done

printf "%.2f s of simulation in total\n" "$total_cpu"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
