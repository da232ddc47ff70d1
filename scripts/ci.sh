#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

# Run one step, count it and keep its log
step() {
  local name=$1
  shift
  echo "ci: $name: running"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures:|check_floorplan:|ci_timing:' "build/ci/$name.log" || true
}

# Sign-off of the sources, the bench, coverage and mutants
step function signoff run signoff/mcs.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# The flow at full size, as far as it goes
step flow make place picture

# Floorplan and scan targets of the placed design
step floorplan make check-floorplan

# Constraints and taps of the placed design
step early make signoff-early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
