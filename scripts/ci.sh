#!/usr/bin/env bash
# Landing checks, run by make ci
set -uo pipefail

passed=0
failed=0
mkdir -p build/ci

# run one step and log it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

step function signoff run signoff/sanaga_oam.toml --only lock,design,bench,mutants --out build/ci/function
step flow make place grt
step early make early
step equivalence make equivalence
step floorplan make floorplan-check

echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
