#!/usr/bin/env bash
# One-thread build of the top-level testbench with the relock trace bound in. FILL_TRACE_RTL and
# FILL_TRACE_TB name folders whose files stand in for the RTL or bench files of the same name.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
rtl_patch=${FILL_TRACE_RTL:-}
tb_patch=${FILL_TRACE_TB:-}

pick() {
  local file=$1 patch=$2
  if [ -n "$patch" ] && [ -f "$patch/$(basename "$file")" ]; then
    echo "$patch/$(basename "$file")"
  else
    echo "$file"
  fi
}

rtl=("$(pick "$root/rtl/dmp_pkg.sv" "$rtl_patch")")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/dmp_pkg.sv" ] && continue
  rtl+=("$(pick "$file" "$rtl_patch")")
done
bench=("$root/tests/unit/kit_cell_models.sv" "$root/tb/macros/fakeregfile_64x64.sv"
       "$(pick "$root/tb/dmp_model_pkg.sv" "$tb_patch")" "$(pick "$root/tb/dmp_tb.sv" "$tb_patch")"
       "$root/tests/relock/relock_trace.sv")

mkdir -p "$build"
cd "$root"
printf '%s\n' "${rtl[@]}" "${bench[@]}" > "$build/files.txt"
verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module dmp_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 1 --output-split-cfuncs 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir "$build/obj" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1
make -s -C "$build/obj" -f Vdmp_tb.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1
