#!/bin/sh
# Build and run the clock gating bench with Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/tests/gating
mkdir -p "$work"
echo "building in $work"
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root")
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_gating --Mdir "$work/obj" -o tb_gating \
  "$root/tests/gating/cell_models.sv" $files "$root/tests/gating/tb_gating.sv" > "$work/build.log"

# Run one case with the arguments given, or every case
if [ $# -gt 0 ]; then
  echo "running $*"
  "$work/obj/tb_gating" "$@" | tee "$work/run.log"
  grep -q "^RUN .*: PASS" "$work/run.log"
  exit
fi
status=0
for run in "+test=idle_registers" "+test=packet_port" "+test=core_reset" "+test=pkt_reset" "+test=rx_reset" \
  "+test=ts_reset" "+test=queue" "+test=queue +pkt_lag_ps=350" "+test=queue +pkt_phase=1" "+test=pass_reset"; do
  name=$(echo "$run" | tr -c 'a-z0-9_\n' '_')
  echo "running $run"
  # shellcheck disable=SC2086
  "$work/obj/tb_gating" $run > "$work/$name.log" || true
  grep "^FAIL\|^RUN" "$work/$name.log" || echo "RUN $run: FAIL, no verdict"
  grep -q "^RUN .*: PASS" "$work/$name.log" || status=1
done
[ $status -eq 0 ] && echo "all runs passed" || echo "some runs failed"
exit $status
