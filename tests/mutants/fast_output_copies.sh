#!/usr/bin/env bash
# Token-copy proofs of the grade's output stage

set -u
cd "$(dirname "$0")/../.."

source=${1:-build/fast/src}
work=${2:-build/fast_tests/proofs}
timeout_s=${PROOF_TIMEOUT:-1800}
failed=0
passed=0

if [ ! -f "$source/rtl/npu_output.sv" ] || [ ! -f "$source/sim/ICGx1_ASAP7_75t_L.sv" ]; then
  echo "FAIL  fast_output_copies: $source is not the grade's copy (make fast-source)"
  exit 1
fi

# Run one job of the harness on a mutant and require its result
#   $1 mutant, $2 task, $3 result (PASS or FAIL), $4 exit code
run_job() {
  local mutant=$1 task=$2 result=$3 code=$4
  local name="$mutant $task"
  local dir=$work/$mutant
  local status

  echo "proving $name, expecting $result"
  rm -rf "$dir/$task" && mkdir -p "$dir/$task/src"
  cp -r "$source/rtl" "$dir/$task/src/"
  if ! patch -p1 --forward --no-backup-if-mismatch --quiet -d "$dir/$task/src" \
      < "tests/cases/fast_mutants/$mutant.patch"; then
    echo "FAIL  $name: the patch does not apply to $source"
    failed=$((failed + 1))
    return
  fi

  # Rename the patched module, so that both stages sit in one harness
  cp "$source"/rtl/{npu_pkg,npu_clock_gate,npu_requant,npu_output}.sv "$source/sim/ICGx1_ASAP7_75t_L.sv" \
     tests/mutants/fast_output_copies.sv tests/mutants/fast_output_copies.sby "$dir/$task/"
  sed 's/^module npu_output\b/module npu_output_mutant/' "$dir/$task/src/rtl/npu_output.sv" \
      > "$dir/$task/npu_output_mutant.sv"
  if cmp -s "$dir/$task/npu_output_mutant.sv" <(sed 's/^module npu_output\b/module npu_output_mutant/' "$source/rtl/npu_output.sv"); then
    echo "FAIL  $name: the patch leaves npu_output unchanged"
    failed=$((failed + 1))
    return
  fi

  (cd "$dir/$task" && timeout "$timeout_s" sby -f fast_output_copies.sby "$task" > sby.log 2>&1)
  status=$?
  grep -E 'summary: (engine|  failed|  reached)|DONE' "$dir/$task/sby.log" | sed 's/^/    /'
  if [ $status -ne "$code" ] || ! grep -q "DONE ($result, rc=$code)" "$dir/$task/sby.log"; then
    echo "FAIL  $name: did not end in $result (exit $status, see $dir/$task/sby.log)"
    failed=$((failed + 1))
  elif [ "$result" = FAIL ] && ! grep -q 'summary: *failed assertion' "$dir/$task/sby.log"; then
    echo "FAIL  $name: failed without a failed assertion"
    failed=$((failed + 1))
  else
    echo "PASS  $name"
    passed=$((passed + 1))
  fi
}

# Prove the lane-7 reset mutant, reach its difference, and fail on a mutant that shows
run_job lane7_copies_keep_reset prove PASS 0
run_job lane7_copies_keep_reset differs PASS 0
run_job lane5_bias_copy_stuck prove FAIL 2

echo "$passed jobs passed, $failed failed"
[ $failed -eq 0 ]
