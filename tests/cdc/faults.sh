#!/usr/bin/env bash
# Runs each deliberate fault of tests/cdc/run.sh and checks that the checks catch it.
set -u

here=$(cd "$(dirname "$0")" && pwd)
failed=0

expect() {
  local outcome=$1
  shift
  local status
  "$here/run.sh" "$@" > /dev/null 2>&1
  status=$?
  if [ $status -eq 2 ]; then
    echo "could not run: $*"
    echo "failure check_cdc: a fault case could not run: $*"
    failed=$((failed + 1))
  elif { [ "$outcome" = caught ] && [ $status -ne 0 ]; } || { [ "$outcome" = passes ] && [ $status -eq 0 ]; }; then
    echo "as expected, $outcome: $*"
  else
    echo "NOT as expected, $outcome: $*"
    echo "failure check_cdc.faults.${2//-/_}_$outcome: not $outcome: $*"
    failed=$((failed + 1))
  fi
}

# The acknowledger leaving flush as the request falls needs a late pointer bit to fail
expect caught --fault c4-exit --seeds "1 2 3" flush
expect passes --fault c4-exit --plain --seeds "1 2 3" flush

# One cycle of acknowledge already covers a bit that resolves a cycle late
expect passes --fault c4-ack0 --seeds "1 2 3" flush

# Receivers that copy too long lose the first events after the flush
expect caught --fault c10-hold --seeds "1 2 3" events

# Receivers that never copy count the power-up value of a stopped tx_clk's Gray count
expect caught --fault c10-nohold --random --seeds "1" resets

echo "$failed fault cases not as expected"
[ $failed -eq 0 ]
