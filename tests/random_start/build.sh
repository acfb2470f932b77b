#!/usr/bin/env bash
# Builds the top-level testbench with the start trace bound in, on one thread
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${START_BUILD:-$root/build/random_start/trace}

# START_PATCH names a folder whose files stand in for the RTL files of the same name
patch=${START_PATCH:-}
rtl=("$root/rtl/dmp_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/dmp_pkg.sv" ] && continue
  if [ -n "$patch" ] && [ -f "$patch/$(basename "$file")" ]; then
    rtl+=("$patch/$(basename "$file")")
  else
    rtl+=("$file")
  fi
done
bench=("$root/tests/unit/kit_cell_models.sv" "$root/tb/macros/fakeregfile_64x64.sv" "$root/tb/dmp_model_pkg.sv"
       "$root/tb/dmp_tb.sv" "$root/tests/random_start/random_start_trace.sv")

mkdir -p "$build"
cd "$root"
verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module dmp_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 1 --output-split-cfuncs 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir "$build/obj" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1
make -s -C "$build/obj" -f Vdmp_tb.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1
