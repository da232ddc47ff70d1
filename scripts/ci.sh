#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

# Count a step that has ended, and show its verdicts
count() {
  local name=$1 status=$2 start=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
  grep -E '^(PASS|FAIL|OPEN|SKIP|N/A) |^SIGNOFF|^figures:|^check_[a-z_]*:|^[a-z_-]*: (failed|passed)|failed as expected' "build/ci/$name.log" || true
}

# Run one step, count it and keep its log
step() {
  local name=$1
  shift
  echo "ci: $name: running"
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  count "$name" $? "$start"
}

# Sign-off of the sources, the bench, coverage and mutants
step function signoff run signoff/mcs.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# Sign-off of the patched sources and bench of the ECO, and the patched bench on the unpatched RTL
step eco-bench make eco-bench
step eco-bench-bad make test-eco-bench

# Sign-off of the sources and bench of release 1.6, and its bench on release 1.3's RTL, which lacks the mend
step reset-eco-bench make reset-eco-bench
step reset-eco-bench-bad make test-reset-eco-bench

# Four-state reset check of the RTL, and its bad input
step reset-x make check-reset-x
step reset-x-bad make test-check-reset-x

# Wait for a step started in the background, then count it as the others
finish() {
  local name=$1 pid=$2 start=$3
  wait "$pid"
  count "$name" $? "$start"
}

# Release 1.5's flow beside the base's, its seven threads and the base's eight sharing the fifteen cores
echo "ci: fast-b-flow: running in the background"
fast_start=$SECONDS
make fast-b-gds > build/ci/fast-b-flow.log 2>&1 &
fast_pid=$!

# The flow at full size through detailed routing, the timing ECO, fill and the GDS
step flow make gds picture

# The base's final netlist and DEF equal those of release 1.2, and a copy with one changed line must fail
step frozen make check-frozen
step frozen-bad make test-check-frozen

# Stage stamps follow content: a copy of the build at another path reruns no stage, and a changed netlist is seen
step stamps make check-stamps
step stamps-bad make test-check-stamps

# Routing, macros, supplies, constraints and slack of the routed design against the open items
step flow-check make check-flow
step flow-check-bad make test-check-flow

# Release 1.5's flow, its flow check against the open items and release 1.4's overflow, and its digests. Release 1.4
# is left out: make signoff builds it and compares it with its digests.
finish fast-b-flow $fast_pid $fast_start
step fast-b-flow-check make fast-b-check-flow
step fast-b-frozen make fast-b-check-frozen

# Release 1.6, the ECO on release 1.5's layout: its flow check, and equivalence with its RTL, and a copy with one die
# valid inverted that must fail
step reset-eco-layout make reset-eco-synth reset-eco-gds
step reset-eco-flow-check make reset-eco-check-flow
step reset-eco-equivalence make reset-eco-equivalence
step reset-eco-equivalence-bad make test-reset-eco-equivalence

# Equivalence of the final netlist with the RTL, and a changed netlist that must fail
step equivalence make equivalence
step equivalence-bad make test-equivalence

# Constraints and taps of the placed design
step early make signoff-early

# Floorplan, scan chains, spare grid and routing layers; SLVT share; clock skew and port registers
step floorplan make check-floorplan
step layout make check-layout
step clocks make check-clocks
step layout-bad make test-layout-checks

# Scan shift through every chain of the final netlist, and its bad inputs
step scan-shift make check-scan-shift
step scan-shift-bad make test-check-scan-shift

# The metal-only ECO of release 1.3 on this build's layout: its final netlist and DEF equal those of release 1.3,
# only the nets that it touched change, and a copy with a wire of an untouched net moved must fail
step eco-layout make eco-layout
step eco-frozen make eco-check-frozen
step eco-layout-diff make eco-layout-diff
step eco-layout-diff-bad make test-eco-layout-diff

# Bump feed points for sign-off match the power grid
step bump-sources make check-bump-sources

# Timing models of the hand-off against flat timing, and a model with one arc late that must fail
step views make check-views
step views-bad make test-check-views

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
