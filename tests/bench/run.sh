#!/usr/bin/env bash
# Builds the top-level testbench in Verilator and times each run.
# Usage: tests/bench/run.sh [--random] [RUN ...]   (default: every run)
# BENCH_BLOCK_LANES=1 builds for the other BLOCK_LANES in its own build folder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${BENCH_BLOCK_LANES:-}
build=${BENCH_BUILD:-$root/build/bench${lanes:+_lanes$lanes}}
threads=${BENCH_THREADS:-4}
period_ns=${BENCH_PERIOD_NS:-0.67797}

# Register contents start at zero, as in sign-off's RTL runs, unless --random is given
start_args=()
if [ "${1:-}" = "--random" ]; then
  start_args=(+verilator+rand+reset+2 +verilator+seed+7)
  shift
fi

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload ppm lock:relock resets ecc overflow:overflow_marked registers markers burst:burst_gap transcode late_tx restart_gap:restart_lead)
fi

# The package goes first; the kit cells come from the unit tests' stand-ins
mkdir -p "$build"
package="$root/rtl/dmp_pkg.sv"
if [ -n "$lanes" ]; then
  package="$build/dmp_pkg.sv"
  sed "s/parameter int BLOCK_LANES = [0-9]*;/parameter int BLOCK_LANES = $lanes;/" "$root/rtl/dmp_pkg.sv" > "$package"
  if ! grep -q "parameter int BLOCK_LANES = $lanes;" "$package"; then
    echo "no BLOCK_LANES parameter to set in rtl/dmp_pkg.sv"
    exit 1
  fi
fi
rtl=("$package")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/dmp_pkg.sv" ] || rtl+=("$file")
done
bench=("$root/tests/unit/kit_cell_models.sv" "$root/tb/macros/fakeregfile_64x64.sv" "$root/tb/dmp_model_pkg.sv" "$root/tb/dmp_tb.sv")

rm -f "$build/obj/bench"
cd "$root"
start=$(date +%s.%N)
verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module dmp_tb -o bench \
  --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir "$build/obj" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
  && make -s -C "$build/obj" -f Vdmp_tb.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1
status=$?
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
if [ $status -ne 0 ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "the bench does not build; see $build/build.log"
  exit 1
fi

failed=0
total=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  "$build/obj/bench" +verilator+seed+1 "${start_args[@]}" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict"
  if [ "$verdict" != "BENCH PASS" ] || grep -qE '^BENCH FAIL$|^%Error|Assertion failed' "$log"; then
    failed=$((failed + 1))
  fi
  total=$(echo "$total + ${cpu:-0}" | bc)
  printf '%-15s %6s s  %s\n' "$run" "${cpu:-?}" "$verdict"
  grep '^FIGURE' "$log"
done
printf 'all runs %.1f s of cpu, %d failed\n' "$total" "$failed"

# gate-level runs and mutants repeat every run, so all of them together get 40 s
if [ "$(echo "$total > 40" | bc)" -eq 1 ]; then
  echo "the runs are over their budget of 40 s"
  failed=$((failed + 1))
fi
[ $failed -eq 0 ]
