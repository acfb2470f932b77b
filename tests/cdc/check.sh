#!/usr/bin/env bash
# make check-cdc: the runs with synchronizer bits that resolve late, then the deliberate
# faults, with a failure line for each failed run or fault case and one closing count.
set -u

here=$(cd "$(dirname "$0")" && pwd)
runs_out=$(mktemp)
faults_out=$(mktemp)
trap 'rm -f "$runs_out" "$faults_out"' EXIT

"$here/run.sh" | tee "$runs_out"
runs=${PIPESTATUS[0]}
"$here/faults.sh" | tee "$faults_out"
faults=${PIPESTATUS[0]}

# a step that failed and named no failure of its own fails the check as a whole
extra=0
if [ $runs -ne 0 ] && ! grep -q '^failure ' "$runs_out"; then
  echo "failure check_cdc: the runs ended with status $runs and named no failed run"
  extra=$((extra + 1))
fi
if [ $faults -ne 0 ] && ! grep -q '^failure ' "$faults_out"; then
  echo "failure check_cdc: the fault cases ended with status $faults and named none"
  extra=$((extra + 1))
fi
keys=$(( $(cat "$runs_out" "$faults_out" | grep -c '^failure ') + extra ))
echo "check_cdc: $keys failure$([ "$keys" -eq 1 ] || echo s) by key"
[ $runs -eq 0 ] && [ $faults -eq 0 ]
