#!/usr/bin/env bash
# Top-level testbench with the underrun check bound into every port
# Usage: tests/underrun/run.sh [--no-build] [RUN[:START] ...], START is zero, ones or a seed
# Failures are keyed by run, start and port (check_underrun.resets.ones.port7).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNDERRUN_BUILD:-$root/build/underrun/bench}
threads=${UNDERRUN_THREADS:-4}
period_ns=${UNDERRUN_PERIOD_NS:-0.67797}

build_bench=1
if [ "${1:-}" = "--no-build" ]; then
  build_bench=0
  shift
fi

# Resets from the starts that showed a port's restart miss words, and the bench's random
# start (seed 7). ppm starves four ports until their read pipelines have holes at a gap.
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(resets:ones resets:1 resets:3 resets:6 resets:7 resets:8 resets:9 resets:10 ppm)
fi

# UNDERRUN_PATCH names a folder whose files stand in for the RTL files of the same name
patch=${UNDERRUN_PATCH:-}
rtl=("$root/rtl/dmp_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/dmp_pkg.sv" ] && continue
  if [ -n "$patch" ] && [ -f "$patch/$(basename "$file")" ]; then
    rtl+=("$patch/$(basename "$file")")
  else
    rtl+=("$file")
  fi
done
bench=("$root/tests/unit/kit_cell_models.sv" "$root/tb/macros/fakeregfile_64x64.sv" "$root/tb/dmp_model_pkg.sv" "$root/tb/dmp_tb.sv" "$root/tests/underrun/dmp_underrun_check.sv")

mkdir -p "$build"
cd "$root"
if [ $build_bench -eq 1 ]; then
  rm -f "$build/obj/bench"
  start=$(date +%s)
  verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module dmp_tb -o bench \
    --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --Mdir "$build/obj" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
    && make -s -C "$build/obj" -f Vdmp_tb.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1
  status=$?
  echo "build $(( $(date +%s) - start )) s"
  if [ $status -ne 0 ]; then
    grep -m 20 '%Error' "$build/build.log"
    echo "failure check_underrun: the bench does not build; see $build/build.log"
    echo "check_underrun: 1 failure by key"
    exit 1
  fi
fi

# The error limit lets a run go on after the first $error, so that every miss is listed
failed=0
keys=0
judged='UNDERRUN CHECK port [0-9] .*: (Local Fault replaces|ev_underrun asserted)'
for item in "${cases[@]}"; do
  run=${item%%:*}
  start_from=zero
  [ "$item" != "$run" ] && start_from=${item#*:}
  case $start_from in
    zero) start_args=() ;;
    ones) start_args=(+verilator+rand+reset+1) ;;
    *)    start_args=(+verilator+rand+reset+2 "+verilator+seed+$start_from") ;;
  esac
  log="$build/${run}_$start_from.log"
  "$build/obj/bench" +verilator+seed+1 "${start_args[@]}" +verilator+error+limit+1000 \
    "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict"
  misses=$(grep -c 'UNDERRUN CHECK .*: Local Fault replaces' "$log")
  events=$(grep -c 'UNDERRUN CHECK .*: ev_underrun asserted' "$log")
  if [ "$verdict" != "BENCH PASS" ] || [ "$misses" -ne 0 ] || [ "$events" -ne 0 ] || grep -qE '^BENCH FAIL$|%Error|Assertion failed' "$log"; then
    failed=$((failed + 1))
    result=FAIL
  else
    result=PASS
  fi
  printf '%-10s %-5s %6s s  %-10s %2d false misses, %2d false events  %s\n' \
    "$run" "$start_from" "${cpu:-?}" "$verdict" "$misses" "$events" "$result"
  grep -m 4 '%Error.*UNDERRUN CHECK' "$log" | sed 's/^.*UNDERRUN CHECK /  /'
  grep '^UNDERRUN CHECK port' "$log" | sed 's/^UNDERRUN CHECK /  /'
  [ $result = PASS ] && continue

  # failures by key; anything but the checker's own misses and events is keyed by the check alone
  case $start_from in
    zero|ones) key=check_underrun.$run.$start_from ;;
    *)         key=check_underrun.$run.seed$start_from ;;
  esac
  for port in $(grep -E "$judged" "$log" | sed 's/.*UNDERRUN CHECK port \([0-9]\) .*/\1/' | sort -u); do
    port_misses=$(grep -c "UNDERRUN CHECK port $port .*: Local Fault replaces" "$log")
    port_events=$(grep -c "UNDERRUN CHECK port $port .*: ev_underrun asserted" "$log")
    echo "failure $key.port$port: $port_misses false misses, $port_events false events"
    keys=$((keys + 1))
  done
  others=$(grep -E '^BENCH FAIL$|%Error|Assertion failed' "$log" | grep -Evc "$judged")
  if [ "$verdict" != "BENCH PASS" ] || [ "$others" -ne 0 ]; then
    echo "failure check_underrun: $run from $start_from, $verdict, $others other errors (log $log)"
    keys=$((keys + 1))
  fi
done
echo "$failed of ${#cases[@]} runs failed"
echo "check_underrun: $keys failure$([ $keys -eq 1 ] || echo s) by key"
[ $failed -eq 0 ]
