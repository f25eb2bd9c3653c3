#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : run the CI steps and count passes
# ============================================================================
set -u
cd "$(dirname "$0")/.."

build=build/ci
rm -rf "$build"
mkdir -p "$build"

# steps, run side by side
declare -A commands
commands[function_harq_lane]="signoff run signoff/harq_lane.toml --only lock,design,bench,coverage,mutants --out $build/so_function_harq_lane"
commands[function_harq_top]="signoff run signoff/harq_top.toml --only lock,design,bench,coverage --out $build/so_function_harq_top"
commands[flow]="make -j2 ci-flow"

for name in "${!commands[@]}"; do
  echo "=== $name: ${commands[$name]}"
  ( bash -c "${commands[$name]}" > "$build/$name.log" 2>&1; echo $? > "$build/$name.status" ) &
done
wait

# verdicts
passed=0
failed=0
failures=""
for name in function_harq_lane function_harq_top flow; do
  status=$(cat "$build/$name.status" 2>/dev/null || echo missing)
  echo "=== $name: exit $status"
  tail -6 "$build/$name.log"
  if [ "$status" = "0" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
