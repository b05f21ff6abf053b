#!/bin/sh
# Build and run the time stamp unit bench with Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/tests/timestamp
mkdir -p "$work"
echo "building in $work"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_timestamp --Mdir "$work/obj" -o tb_timestamp \
  "$root/tests/gating/cell_models.sv" "$root/rtl/ssb_clock_gate.sv" \
  "$root/rtl/ssb_sync.sv" "$root/rtl/ssb_reset_sync.sv" "$root/rtl/ssb_timestamp.sv" \
  "$root/tests/timestamp/tb_timestamp.sv" > "$work/build.log"
echo "running"
"$work/obj/tb_timestamp" "$@" | tee "$work/run.log"
grep -q " 0 failed" "$work/run.log"
