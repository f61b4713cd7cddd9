#!/usr/bin/env bash
# Whole sign-off run of one level

set -u -o pipefail
cd "$(dirname "$0")/.."

level=${LEVEL:-tl1_1250}
export LEVEL=$level
out=build/signoff_run/$level
passed=0
failed=0
misses=()
mkdir -p "$out"

# Run one step into its own log and count it
step() {
  local name=$1
  shift
  echo "signoff-run: $name started at $(date +%H:%M:%S)"
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "signoff-run: $name passed at $(date +%H:%M:%S)"
  else
    failed=$((failed + 1))
    misses+=("$name")
    echo "signoff-run: $name FAILED at $(date +%H:%M:%S)"
  fi
  tail -n 5 "$out/$name.log" | sed 's/^/    /'
}

# Build to GDS, then judge the layout and record its figures in runs/signoff.csv, in build/LEVEL unless
# BUILD_DIR names another folder
step final make final

# Stop when the flow stopped, since every later step would start the flow again and run beside another copy.
# full-17's detailed route was killed for memory beside spin-1's, and each later step then restarted the route.
if [ "$failed" -gt 0 ]; then
  echo "signoff-run: the flow failed, so no later step ran"
  echo "signoff-run: misses: ${misses[*]}"
  exit 1
fi
step signoff signoff run "signoff/$level.toml" -D build="${BUILD_DIR:-build/$level}" --out "build/signoff/$level" --record

# Break sign-off's power down by unit, kind, threshold and macro, beside a table that must not add up
step power-breakdown make power-breakdown
step power-breakdown-fault make power-breakdown-fault

# Sort the reroute check's markers against sign-off's DRC windows, beside a report that must not parse
step route-markers make route-markers
step route-markers-fault make route-markers-fault

# Measure the leakage recovery's timer against sign-off's on the final database, and plant a swap across its guard
step recover-offset make recover-offset
step recover-fault make check-recover-fault

# Measure the ECO stage's timer against sign-off's on the final database, and stop it on shifted endpoints
step eco-offset make eco-offset
step eco-agreement-fault make check-eco-agreement-fault

# Run the project's own scripts on the final database, each beside its bad input.
# check-macro-pin-gaps stands in for signoff's drc item M4.S.2, which judges pin gaps inside the kit's SRAM abstract.
step macro-pin-gaps make check-macro-pin-gaps
step macro-pin-gaps-fault make check-macro-pin-gaps-fault
step eco-fault make check-eco-fault
step macro-clocks-fault make check-macro-clocks-fault
step scan-shift make scan-shift
step scan-shift-fault make scan-shift-fault
step four-state make four-state
step four-state-fault make four-state-fault
step physical-report make physical-report
step physical-report-fault make physical-report-fault
step bank-slack make bank-slack
step bank-slack-fault make bank-slack-fault

# Write the hand-off views and check the timing models and the abstract, each beside its bad input
step handoff make handoff
step check-timing-model-fault make check-timing-model-fault
step check-abstract-fault make check-abstract-fault
step pictures make pictures

echo "signoff-run: misses: ${misses[*]:-none}"
echo "signoff-run: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
