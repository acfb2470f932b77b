#!/usr/bin/env bash
# Every run of the top-level testbench on one build, from a zero start and from random start seed 7
# Usage: tests/random_start/runs.sh BENCH LOG_DIR
set -u

bench=$1
logs=$2
mkdir -p "$logs"

for start in zero random; do
  args=(+verilator+seed+1)
  [ "$start" = random ] && args=(+verilator+rand+reset+2 +verilator+seed+7)
  for run in workload ppm lock relock resets ecc overflow registers markers burst transcode late_tx overflow_marked restart_gap burst_gap restart_lead; do
    log="$logs/$start-$run.log"
    "$bench" "${args[@]}" "+test=$run" +period_ns=0.67797 > "$log" 2>&1
    printf '%-7s %-10s %s\n' "$start" "$run" "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)"
  done
done
