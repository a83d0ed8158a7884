#!/bin/bash
# Checks of every landing, in the order of the README. The function checks and the flow through placement share
# nothing, so they run side by side; each one's output is shown when it ends.
cd "$(dirname "$0")/.."
passed=0
failed=0
logs=build/ci
mkdir -p "$logs"

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $name"
  fi
}

# A step in the background: its output goes to a log of its own, and its exit status to a file beside it.
background() {
  local tag=$1
  shift
  ( "$@" > "$logs/$tag.log" 2>&1; echo $? > "$logs/$tag.status" ) &
}

# Waits for a background step and counts it; a step that left no status failed.
collect() {
  local tag=$1 name=$2 pid=$3
  wait "$pid"
  echo "=== $name"
  cat "$logs/$tag.log"
  if [ "$(cat "$logs/$tag.status" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $name"
  fi
}

rm -f "$logs"/*.status
step "model self-test" python3 tests/model/run.py
step "pin comparison test" python3 tests/pins/run.py --work build/pins
step "view corner test" python3 tests/views/run.py --work build/views_test
step "antenna check test" python3 tests/antenna/run.py --work build/antenna_test
background function make function
function_pid=$!
background place make place
place_pid=$!
background unit make unit-tests
unit_pid=$!
collect unit "unit tests of spectrum, demodulator, control and host" $unit_pid
collect place "flow through global placement" $place_pid
step "early sign-off on the placed database" make early
step "early sign-off of revision B on its netlist" make BLOCK=tpscan_b early
step "floorplan and scan targets" make check-floorplan
collect function "sign-off lock, design, bench, coverage and mutants" $function_pid

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
