#!/usr/bin/env bash
# Runs the testbench and the rate-buffer benches with synchronizers that resolve bits late at random.
# Usage: tests/cdc/run.sh [--fault NAME] [--plain] [--random] [--seeds "1 2 3"] [--bench-seed N]
#                         [--plusargs "+A +B"] [RUN ...]
# RUN is a run of the testbench, "flush" for the flush bench or "events" for the event bench.
# Exits 1 when a run fails and 2 when nothing could be run. A failed run prints
# "failure check_cdc.VARIANT.RUN.seedN: ..." (VARIANT with underscores).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/cdc
jobs=2
seeds="1 2 3 4 5"
bench_seed=1
fault=none
sync=jitter
start=zero
plusargs=""
runs=()

while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=$2; shift 2 ;;
    --plain) sync=plain; shift ;;
    --random) start=random; shift ;;
    --seeds) seeds=$2; shift 2 ;;
    --bench-seed) bench_seed=$2; shift 2 ;;
    --plusargs) plusargs=$2; shift 2 ;;
    -*) echo "unknown option $1"; exit 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=(resets workload ppm overflow ecc lock markers flush events)
fi

variant=$fault-$sync
build=$root/build/cdc/$variant
mkdir -p "$build/logs"
rm -f "$build"/logs/*.log

# RTL, with a fault applied to a copy
rtl_dir=$root/rtl
if [ "$fault" != none ]; then
  rtl_dir=$build/rtl
  rm -rf "$rtl_dir"
  cp -r "$root/rtl" "$rtl_dir"
  case "$fault" in
    # the acknowledger leaves flush as it sees the request fall, without its three held cycles
    c4-exit)
      file=dmp_flush.sv
      sed -i 's/^\(  assign flushing = side_reset | request | waiting | \)ack | \(far_request;\)$/\1\2/' "$rtl_dir/$file" ;;
    # the acknowledge falls one cycle after the request is seen falling
    c4-ack0)
      file=dmp_flush.sv
      sed -i 's/^\(      ack <= far_request\) | (|request_seen);$/\1;/' "$rtl_dir/$file" ;;
    # the receivers copy for 40 core cycles after the tx reset instead of two
    c10-hold)
      file=dmp_rbuf.sv
      sed -i -e 's/^  logic \[1:0\] hold_count;$/  logic [5:0] hold_count;/' \
             -e "s/hold_count <= 2'd2;/hold_count <= 6'd40;/" \
             -e "s/hold_count != 2'd0/hold_count != 6'd0/g" \
             -e "s/hold_count - 2'd1/hold_count - 6'd1/" "$rtl_dir/$file" ;;
    # the receivers count from the start, even while the tx side is held
    c10-nohold)
      file=dmp_rbuf.sv
      sed -i "s/^  assign hold = ~tx_live | (hold_count != 2'd0);$/  assign hold = 1'b0;/" "$rtl_dir/$file" ;;
    *)
      echo "unknown fault $fault (c4-exit, c4-ack0, c10-hold, c10-nohold)"; exit 2 ;;
  esac
  if cmp -s "$root/rtl/$file" "$rtl_dir/$file"; then
    echo "fault $fault did not apply to $file"
    exit 2
  fi
  diff "$root/rtl/$file" "$rtl_dir/$file" > "$build/fault.diff"
  echo "fault $fault:"
  cat "$build/fault.diff"
fi

# File lists
rtl=("$rtl_dir/dmp_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  case "$(basename "$file")" in
    dmp_pkg.sv) ;;
    dmp_sync.sv) [ $sync = plain ] && rtl+=("$file") ;;
    *) rtl+=("$file") ;;
  esac
done
[ $sync = jitter ] && rtl+=("$here/dmp_sync_jitter.sv")
checks=("$here/dmp_pointer_check.sv" "$here/dmp_event_check.sv" "$here/dmp_word_check.sv" "$here/dmp_cdc_bind.sv")
bench=("$root/tests/unit/kit_cell_models.sv" "$root/tb/macros/fakeregfile_64x64.sv" "$root/tb/dmp_model_pkg.sv" "$root/tb/dmp_tb.sv")

rbuf=("$rtl_dir/dmp_pkg.sv" "$rtl_dir/dmp_rbuf.sv" "$rtl_dir/dmp_sram.sv" "$rtl_dir/dmp_flush.sv" \
      "$rtl_dir/dmp_gray_count.sv" "$rtl_dir/dmp_event_receiver.sv" "$rtl_dir/dmp_cfg_cross.sv" \
      "$root/tb/macros/fakeregfile_64x64.sv")
if [ $sync = jitter ]; then
  rbuf+=("$here/dmp_sync_jitter.sv")
else
  rbuf+=("$rtl_dir/dmp_sync.sv")
fi

# At -O0 the testbench builds in a third of the time of -O1 and runs about seven times
# slower, which evens out over the full set and saves minutes on a fault or a single run
opt=${CDC_OPT:--O0}
waivers=(-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY)

# Builds
top=0
flush=0
events=0
for run in "${runs[@]}"; do
  case "$run" in
    flush) flush=1 ;;
    events) events=1 ;;
    *) top=1 ;;
  esac
done

began=$(date +%s)
cd "$root"
if [ $top -eq 1 ]; then
  verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module dmp_tb -o bench \
    --x-initial unique --x-assign unique --output-groups $jobs --output-split-cfuncs 1000 \
    "${waivers[@]}" --Mdir "$build/top" "${rtl[@]}" "${checks[@]}" "${bench[@]}" > "$build/top.log" 2>&1 \
    && make -s -C "$build/top" -f Vdmp_tb.mk -j $jobs OPT_FAST=$opt OPT_GLOBAL=$opt >> "$build/top.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -m 20 '%Error' "$build/top.log"
    echo "the testbench does not build; see $build/top.log"
    exit 2
  fi
fi

if [ $flush -eq 1 ]; then
  verilator --binary -j $jobs --timing --top-module dmp_rbuf_flush_tb -o flush \
    --x-initial unique --x-assign unique "${waivers[@]}" --Mdir "$build/flush" \
    "${rbuf[@]}" "${checks[@]}" "$here/dmp_rbuf_flush_tb.sv" > "$build/flush.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -m 20 '%Error' "$build/flush.log"
    echo "the flush bench does not build; see $build/flush.log"
    exit 2
  fi
fi

if [ $events -eq 1 ]; then
  verilator --binary -j $jobs --timing --top-module dmp_rbuf_event_tb -o events \
    --x-initial unique --x-assign unique "${waivers[@]}" --Mdir "$build/events" \
    "${rbuf[@]}" "$here/dmp_rbuf_event_tb.sv" > "$build/events.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -m 20 '%Error' "$build/events.log"
    echo "the event bench does not build; see $build/events.log"
    exit 2
  fi
fi
echo "builds $(( $(date +%s) - began )) s"

# Runs, two at a time
run_one() {
  local run=$1 seed=$2 log
  log=$build/logs/$run-$seed.log
  local start_args=()
  [ "$start" = random ] && start_args=(+verilator+rand+reset+2 "+verilator+seed+$seed")
  if [ "$run" = events ] || [ "$run" = flush ]; then
    "$build/$run/$run" "+seed=$seed" "+cdc_seed=$seed" "${start_args[@]}" $plusargs > "$log" 2>&1
  else
    "$build/top/bench" "+test=$run" "+seed=$bench_seed" "+cdc_seed=$seed" "${start_args[@]}" $plusargs > "$log" 2>&1
  fi
}
export -f run_one
export build start bench_seed plusargs

jobs_list=()
for seed in $seeds; do
  for run in "${runs[@]}"; do
    jobs_list+=("$run $seed")
  done
done
began=$(date +%s)
printf '%s\n' "${jobs_list[@]}" | xargs -P $jobs -L 1 bash -c 'run_one "$0" "$1"'
echo "runs $(( $(date +%s) - began )) s"

# Verdicts
failed=0
for job in "${jobs_list[@]}"; do
  set -- $job
  log=$build/logs/$1-$2.log
  if [ "$1" = events ]; then
    pass='^EVENT BENCH PASS$'
  elif [ "$1" = flush ]; then
    pass='^FLUSH BENCH PASS$'
  else
    pass='^BENCH PASS$'
  fi
  if grep -qE "$pass" "$log" && ! grep -qE '%Error|Assertion failed|BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  printf '%-9s seed %-3s %6s s  %s\n' "$1" "$2" "${cpu:-?}" "$verdict"
  if [ $verdict = FAIL ]; then
    grep -m 3 -E '%Error|^ERROR' "$log" | sed 's/^/    /'
    first=$(grep -m 1 -E '%Error|^ERROR|Assertion failed' "$log" | cut -c1-160)
    echo "failure check_cdc.${variant//-/_}.$1.seed$2: ${first:-no verdict} (log $log)"
  fi
done
echo "$failed of ${#jobs_list[@]} runs failed ($variant)"
[ $failed -eq 0 ]
