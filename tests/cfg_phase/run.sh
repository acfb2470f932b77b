#!/usr/bin/env bash
# Runs the cfg_clk and cfg_phase bench, and shows each of its checks failing on a fault.
# Usage: tests/cfg_phase/run.sh [--seed N] [sweep] [verilator] [faults]   (default: all three)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/cfg_phase
seed=1
if [ "${1:-}" = "--seed" ]; then
  seed=$2
  shift 2
fi
steps=("$@")
[ ${#steps[@]} -gt 0 ] || steps=(sweep verilator faults)

# The simulator's command line up to the seed comes from make check-cfg-phase
simulator=${CFG_PHASE_SIM:?run this through make check-cfg-phase}

sources=(rtl/dmp_pkg.sv rtl/dmp_rstsync.sv rtl/dmp_clkmux.sv rtl/dmp_regs.sv rtl/dmp_regbus_turn.sv
  tests/unit/kit_cell_models.sv tests/cfg_phase/cfg_phase_tb.sv)

mkdir -p "$build"
cd "$root"
failed=0
runs=0

# One run in the simulator: name, the dmp_clkrst source, the groups expected to fail, plusargs
simulate() {
  local name=$1 clkrst=$2 expected=$3
  shift 3
  local log=$build/$name.log
  local start
  start=$(date +%s.%N)
  $simulator "$seed" "${sources[@]}" "$clkrst" "$@" > "$log" 2>&1
  local status=$?
  local seconds
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local failing
  failing=$(sed -n 's/^\([A-Z]*\) FAIL .*/\1/p' "$log" | tr '\n' ' ' | sed 's/ $//')
  local verdict=ok
  if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    verdict="no verdict"
  elif [ "$failing" != "$expected" ]; then
    verdict="expected to fail: ${expected:-none}"
  elif [ -z "$expected" ] && [ $status -ne 0 ]; then
    verdict="exit $status"
  elif [ -n "$expected" ] && [ $status -eq 0 ]; then
    verdict="exit 0 on a fault"
  fi
  runs=$((runs + 1))
  [ "$verdict" = ok ] || failed=$((failed + 1))
  printf '%-20s %5.1f s  failing: %-16s %s\n' "$name" "$seconds" "${failing:-none}" "$verdict"
  local group
  for group in $failing; do
    grep -oE "$group at .*" "$log" | sed -n '1p;$p' | uniq | sed 's/^/  /'
  done
}

# A faulted copy of dmp_clkrst; the sed must change the file
fault_copy() {
  local name=$1
  shift
  mkdir -p "$build/fault_$name"
  sed "$@" rtl/dmp_clkrst.sv > "$build/fault_$name/dmp_clkrst.sv"
  if cmp -s rtl/dmp_clkrst.sv "$build/fault_$name/dmp_clkrst.sv"; then
    echo "fault $name: the edit no longer matches rtl/dmp_clkrst.sv"
    failed=$((failed + 1))
  fi
}

for step in "${steps[@]}"; do
  case $step in
    sweep)
      simulate sweep rtl/dmp_clkrst.sv ""
      sed -n '/^offsets/,/^first access/p' "$build/sweep.log"
      ;;

    verilator)
      start=$(date +%s.%N)
      verilator --binary --timing --timescale 1ps/1ps --top-module cfg_phase_tb -o cfg_phase_tb -j 1 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --Mdir "$build/verilator" "${sources[@]}" rtl/dmp_clkrst.sv > "$build/verilator_build.log" 2>&1 \
        && "$build/verilator/cfg_phase_tb" "+verilator+seed+$seed" +verilator+error+limit+1000 \
        > "$build/verilator.log" 2>&1
      status=$?
      runs=$((runs + 1))
      verdict=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/verilator.log" 2>/dev/null)
      [ $status -eq 0 ] && [ "$verdict" = "5 passed, 0 failed" ] || failed=$((failed + 1))
      printf '%-20s %5.1f s  %s\n' verilator "$(echo "$(date +%s.%N) - $start" | bc)" "${verdict:-exit $status}"
      ;;

    faults)
      # cfg_clk made by a clock gate on core_clk, high for half a core period
      fault_copy gated \
        -e 's/^    \.clk_func    (divider),$/    .clk_func    (core_clk \& gate_open),/' \
        -e '/^  \/\/ The generated cfg_clk is defined/i\  logic gate_open;\n\n  always_latch begin\n    if (!core_clk)\n      gate_open = !divider \&\& divider_rst_n;\n  end\n'
      simulate fault_gated "$build/fault_gated/dmp_clkrst.sv" PULSE

      # cfg_phase not gated by the domain reset
      fault_copy ungated -e 's/^  assign cfg_phase = phase & cfg_rst_n;$/  assign cfg_phase = phase;/'
      simulate fault_ungated "$build/fault_ungated/dmp_clkrst.sv" RELATION

      # divider reset released straight from rst_n
      fault_copy async_divider -e 's/or negedge divider_rst_n)/or negedge rst_n)/' \
        -e 's/^    if (!divider_rst_n)$/    if (!rst_n)/'
      simulate fault_async_divider "$build/fault_async_divider/dmp_clkrst.sv" "RELATION ORDER"

      # core_clk synchronizer on rst_n, so the core domain leaves reset first
      fault_copy core_first -e 's/^    \.async_rst_n (cfg_rst_n),$/    .async_rst_n (rst_n),/'
      simulate fault_core_first "$build/fault_core_first/dmp_clkrst.sv" ORDER

      # master takes the edge where it sees the change, or keeps its first phase
      simulate master_late rtl/dmp_clkrst.sv "LOCK ACCESS" +master_fault=late
      simulate master_once rtl/dmp_clkrst.sv "LOCK ACCESS" +master_fault=once

      # Not a fault: a synchronous divider reset, which passes and leaves no runt
      fault_copy sync_divider -e 's/@(posedge core_clk or negedge divider_rst_n)/@(posedge core_clk)/'
      simulate sync_divider "$build/fault_sync_divider/dmp_clkrst.sv" ""
      grep '^runt' "$build/sync_divider.log"
      ;;

    *)
      echo "unknown step $step"
      failed=$((failed + 1))
      ;;
  esac
done

printf '%d passed, %d failed\n' $((runs - failed)) $failed
[ $failed -eq 0 ]
