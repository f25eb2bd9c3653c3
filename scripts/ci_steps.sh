#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : run the CI steps and count passes
# ============================================================================
set -u
cd "$(dirname "$0")/.."

build=build/ci
mkdir -p "$build"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "$build/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL"
  fi
  tail -4 "$build/$name.log"
}

# function checks at both levels
for level in harq_lane harq_top; do
  step "function_$level" signoff run "signoff/$level.toml" --only "${CI_FUNCTION_CHECKS:-lock,design,bench}" \
    --out "$build/so_function_$level"
done

# flow through global placement, proof, early sign-off, floorplan check
step flow make -j2 ci-flow

echo "ci:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
