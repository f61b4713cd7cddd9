#!/usr/bin/env bash
# CI run of tl1_1250, with the lock of both grades and tl1's early sign-off

set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
misses=()
mkdir -p build/ci

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed at $(date +%H:%M:%S)"
    tail -n 3 "build/ci/$name.log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    misses+=("$name")
    echo "ci: $name FAILED at $(date +%H:%M:%S)"
    tail -n 40 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

step() {
  local name=$1
  shift
  echo "ci: $name started at $(date +%H:%M:%S)"
  "$@" >"build/ci/$name.log" 2>&1
  record "$name" $?
}

# Run the function checks beside the flow, since each takes about half the cores
echo "ci: function started at $(date +%H:%M:%S)"
make function >build/ci/function.log 2>&1 &
function_pid=$!
step place make place

# Simulate the placed netlist and check the netlist writer, the reroute stage's marker filter and the path class
# tables, each beside its bad input, while the function checks may still run. None of them needs a routed database.
step scan-shift make ci-scan-shift
step four-state make ci-four-state
step scan-netlist-fault make check-scan-netlist-fault
step reroute-filter make check-reroute-filter
step path-classes-fault make path-classes-fault
wait "$function_pid"
record function $?

# Compare both grades' configurations with the locked limits and bench, each with its design check, since
# signoff counts a run that judges nothing as failed and the lock has nothing to compare where no lock is laid
step lock-tl1_1250 signoff run signoff/tl1_1250.toml --only lock,design --out build/signoff/lock/tl1_1250
step lock-tl1 signoff run signoff/tl1.toml --only lock,design --out build/signoff/lock/tl1

step early make early
step early-tl1 make early-synth LEVEL=tl1
step floorplan make check-floorplan
step floorplan-fault make check-floorplan-fault
step flow-faults make check-flow-faults
step abstract-fault make check-abstract-fault

echo "ci: misses: ${misses[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
